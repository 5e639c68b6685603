.. ============================================================================
.. 29_outline.rst: outline of release 1.3, tree fixes, last setup repair
.. ============================================================================

=================================================
Run 29: The Outline of Release 1.3 and Its Layout
=================================================

1. Cause
========

Release 1.2 placed the clock-gated design at 50.9 % utilization (run 24),
because it kept release 1.1's outline while the gated RTL lost the hold
multiplexers of 3,125 flops. The specification's 52 +- 1 % and the locked
die-area band of 3.60 to 3.70 mm2 ask for a smaller outline. The
specification, section 12.1, derives it again from run 24's placed cells
(1,032,992 um2): the width stays 4,153.44 um and the height drops from 234
to 230 rows (869.40 um), which gives a die of 4,173.60 x 876.96 um
(3,660,080 um2, 4.76:1). The outline was reviewed from the requirements and
the changed specification alone (design review, section 5).

Run 29 is the flow on that outline at eight threads, judged stage by stage
in the working tree, with three changes to the clock-tree script and one to
the last repair stage that the stages below called for.

2. Placement
============

Synthesis gave the same netlist as run 24. Placement ended with setup met at
the slow corner on the placement estimate, and the floorplan check passed
20 of 20 (``make check-floorplan``)::

    PASS  outline      die 4173.60 x 876.96 um, aspect 4.76:1 (4.5 to 5.5)
    PASS  die-area     3660080 um2 (3600000 to 3700000)
    PASS  utilization  52.1 % (cells 1042952 um2, macros 838625 um2, core 3611001 um2; target 52 +- 1 %)
    slow   setup WNS    0.024 ns  TNS      0.000 ns  hold WNS   -0.649 ns

Before the run the floorplan check still held the die area to release 1.1's
band (3.68 to 3.79 mm2), and it failed on this outline. It now holds the
locked band.

The placed wire length rose. Detailed placement ended at 3.19 m of
half-perimeter wire against 2.81 m in run 24, and global routing at 4.92 m
against 4.50 m. Global placement's routability mode kept its iteration of
least congestion at 4.4 % inflation (run 24: 10.5 %), and the top level's
transport registers, which run 24 gathered at the deorientation unit's west
edge, spread along a diagonal from the coherency former toward the middle of
the channel (``img/run29_final.png``). Timing and congestion stayed within
their targets, so the placement was kept.

3. Clock Tree
=============

The clock-tree stage was run four times on run 29's placement. The following
table gives the hold buffers that the stage's repair and the global route's
repair added.

========  ==================================================  ==========  ===========
Try       Change to ``flow/cts.tcl``                          CTS hold    Global
                                                              buffers     route hold
========  ==================================================  ==========  ===========
1         none                                                stopped     \-
2         split of wide nets by direct database edits         not read    \-
3         split of wide nets by the resizer                   919         92
run 29    and the tree balanced at 0.65 ohm/um                730         99
run 24    (release 1.2, its own placement)                    881         108
========  ==================================================  ==========  ===========

Try 1 stopped at the script's fanout check. The tree builder had left a
short branch point unbuffered in four gated groups, whose level-0 nets then
drove 16 buffers. The late change's leaf also took a single sink, because
the slew repair had already put u_solver/surface_2 on a buffer of its own::

    [INFO FLW-0941] Late change leaf clkbuf_late_change: 1 sinks from clknet_slew_30.
    [ERROR FLW-0958] Clock nets over the fanout limit of 8: clknet_0_u_deorient\/clk_arctangent_product (16), clknet_1_0_0_u_solver\/clk_division (16), clknet_1_1_0_u_solver\/clk_division (16), clknet_0_u_solver\/clk_held (16).

The script now splits any clock net with more than eight loads among
sg13g2_buf_8 by position, before the tree is balanced, and makes the late
change's leaf before the slew repair. In try 2 the split edited the
database directly, and the timer then counted every clk_core register as a
clk_fmt one. The balance delayed clk_fmt's tap by 20 buffers to clk_core's
target, from 1.10 to 2.97 ns. In try 3 the resizer inserts the split
buffers, and clk_fmt balanced on its own 95 registers at 1.10 ns again.

The hold buffers come mostly from the skew between the tree's columns, not
between gated and free-running leaves. An analysis of run 24 traced each of
its 1,241 hold buffers to its launch and capture registers at both corners:
785 serve SRAM inputs from gated registers, 255 paths between different
gates, 153 input ports into gated registers and 31 gated to free-running
registers. The platform's clock wire estimate of 2.49 ohm/um made each trunk
and spine stage read up to 0.11 ns late, while run 24's extraction gave
those nets 0.55 to 0.74 ohm/um. The columns near the hub, delayed to match
the outer ones, then arrived late once routed, and the means of the register
groups spread over 0.60 ns at global routing. The tree is now balanced and
repaired at 0.65 ohm/um, and the slew check keeps the platform's value. On
run 24's placement that change alone took the hold buffers present after
global routing from 988 to 844 and the spread of the group means from 0.60
to 0.28 ns, with the same setup slack.

In run 29 the balance target fell from 3.311 to 2.811 ns::

    [INFO FLW-0943] Clock nets over the fanout limit after the tree builder: 4, split by 8 buffers.
    [INFO FLW-0953] Balance clk_core round 0: 125 roots, target 2.811 ns, earliest 1.146 ns before it, stage 0.200 ns, 220 delay buffers.
    [INFO FLW-0941] Late change leaf clkbuf_late_change: 3 sinks from clknet_3_4_0_clknet_tap_clk_core_3_free_regs.

The split's message was renumbered FLW-0957 after the run, and the last
repair's FLW-0992 below became FLW-0995, because the late-change script
uses those numbers.

The SRAM inputs keep most of their hold buffers. The SRAM's hold time is
0.96 ns at the slow corner, and the 0.25 ns lead of its clock leaves about
0.13 ns of skew against the registers that launch to it.

4. Routing and the Last Repair
==============================

Global routing ended without overflow. The route repair on the extracted
design added 229 hold buffers, and the hold fix found 0.053 ns of hold
slack and added none. The final database holds 1,058 hold buffers against
run 24's 1,241.

The first sign-off run on this database found one setup miss at the slow
corner. The configuration unit's load enable of out_scale reaches the
solver's region through a chain of 16 sg13g2_buf_2 across 2.8 mm, where the
route repair's rebuffering had failed::

    fail setup/func/slow_1p08V_125C: -0.12924 ns (at least 0), u_in_port/cfg_addr[6]$_DFF_P_/Q to u_cfg/out_scale[4]$_DFFE_PN0P_/D; 6 of 15715 endpoints miss, by 0.4006 ns in all
    [WARNING RSZ-0075] makeBufferedNet failed for driver u_cfg/_237_/Y

The last repair stage (``make hold-fix``, ``flow/hold_fix.tcl``) now sizes
cells for setup with a margin of 0.05 ns before it repairs hold, without new
buffers, because rebuffering on the extracted design crashed in a trial
(signal 11 in makeBufferedNetGroute). The flow's final stages ran again from
the routed database::

    [INFO FLW-0993] Hold fix: worst setup slack -0.148 ns on the extracted design, margin 0.05 ns.
    [INFO FLW-0992] Hold fix: worst setup slack 0.046 ns and hold slack 0.053 ns after repair.
    [INFO FLW-0998] Hold fix: 0 cells added, 6 resized.

.. image:: img/run29_final.png
   :width: 100%

Run 29's base revision after the last repair, drawn by ``make layout-image``
from its final database.
