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

Synthesis wrote run 24's netlist byte for byte. Placement ended with setup met at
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

The split's message was renumbered FLW-0957 after the run, because the
late-change script uses FLW-0943.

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
cells for setup before it repairs hold, without new buffers, because
rebuffering on the extracted design crashed in a trial (signal 11 in
makeBufferedNetGroute, with no global route started). The flow's final
stages ran twice more from the routed database. With a margin of 0.05 ns the
stage sized 6 cells and reached +0.046 ns, and the full reroute after it
left -0.030 ns at sign-off. With 0.15 ns it sized 19 cells and reached
+0.099 ns, the most that sizing gave, and the reroute left -0.004 ns on a
neighbouring endpoint::

    [INFO FLW-0993] Hold fix: worst setup slack -0.148 ns on the extracted design, margin 0.15 ns.
    [INFO FLW-0995] Hold fix: worst setup slack 0.099 ns and hold slack 0.053 ns after repair.
    [INFO FLW-0998] Hold fix: 0 cells added, 19 resized.
    fail setup/func/slow_1p08V_125C: -0.00449 ns (at least 0), u_in_port/cfg_addr[6]$_DFF_P_/Q to u_cfg/thr_low[1]$_DFFE_PN0P_/D; 1 of 15715 endpoints miss, by 0.00449 ns in all

Each full reroute moves this path by about 0.1 ns, and sizing alone cannot
buy more. The path's load enable is decoded at the west end beside the input
port and crosses the channel to the solver's region through 16 sg13g2_buf_2.
The fix is still open: stronger repeaters on that chain, decoding beside the
registers, or a last reroute of the touched nets alone.

.. image:: img/run29_final.png
   :width: 100%

Run 29's base revision after the last repair, drawn by ``make layout-image``
from its final database.
5. Late Change
==============

The late-change script was changed so that the clock network keeps its
wires (specification, section 12.5). It takes every clock net out of the
rule that routes again each net with Metal1 or Metal2 wire within 0.48 um of
a new cell, turns each Metal1 and Metal2 shape of the clock nets, widened by
0.48 um, into a placement blockage while it legalizes and places diodes,
and after each route round compares every clock net with the base and stops
on a difference (FLW-0947). On run 24's base, at four threads, it kept 3,232
of 3,233 clock nets op for op, routed the late leaf again whole, and passed
the frozen, routing, antenna and equivalence groups of the changed
revision's sign-off (``--only``)::

    [INFO FLW-0972] ECO: cells added 307, resized 0, moved 0, removed 10, antenna diodes added 2, nets rerouted 665.

Routing only the late leaf's three new branches failed in four trials. The
incremental global route deletes the wires of a net whose pins changed, a
branch routed as a net of its own left markers at the junction pin that the
router could not clear, and a second route pass crashed (signal 11 in
guideTilesFlow).

The clock arrivals still moved. On run 24's base every clk_core register of
the trial was clocked 16.8 to 105.4 ps later than in the base, as in run 24
itself, because the trunk and gated spines couple to the change's new
repeater nets routed on the next Metal3 and Metal5 tracks beside them for
450 to 510 um. Four trials placed routing obstructions on the two tracks
either side of every long clock segment on Metal3 to Metal5 of run 29's
base. They left 786 to 822 router markers that did not clear, and were
stopped. Keeping the repeaters 20 um off the bundle moved only 2 of them
and then failed legalization.

On run 29's first two final databases the script stopped in antenna
repair, where a diode found no site (DPL-0036), and release 1.2's script
stopped there too, with 9 diodes. The rows are
full of filler cells and every cell is locked while the diodes go in, so the
script now clears the room of two diodes beside each input of a net that
breaks the antenna rules. With that, antenna repair removed the wires of a
clock net, which was then routed again, and the clock check stopped the
stage::

    [INFO FLW-0949] ECO: 3 filler cells removed beside the inputs of 3 nets that break the antenna rules.
    [WARNING FLW-0987] ECO: 2 nets lost their wires and are routed on their saved guides: {u_deorient/base_q\[4\]} clknet_5_13_0_clknet_split_2_2
    [ERROR FLW-0947] ECO: route round 1, 1 changes to the clock network: {clknet_5_13_0_clknet_split_2_2 wires}

Release 1.2's script with the same room for diodes completed on run 29's
final base (a trial, in a clone, at eight threads, 14 minutes). It routes
again the clock nets near new cells, which the committed script no longer
does::

    [INFO FLW-0949] ECO: 13 filler cells removed beside the inputs of 4 nets that break the antenna rules.
    [INFO FLW-0970] ECO: route round 1, extracted, change's worst setup slack 1.549 ns, hold 0.142 ns; design's setup 0.068 ns, hold 0.057 ns.
    [INFO FLW-0972] ECO: cells added 303, resized 0, moved 0, removed 10, antenna diodes added 8, nets rerouted 676.

``make check-frozen`` passed (9 macros, 71,807 supply shapes), and ``make
eco-clock-network`` on the trial's views failed, as expected of that
script. 28 of 3,184 clock nets changed wires and the late leaf lost 17 of
its 23 base segments. The arrivals moved far less than in run 24, though,
because on this outline the change's long boundary nets run about 10 um
north of the trunk's bundle::

    late leaf       3 pins, from   +12.6 to   +15.8 ps
    other pins   7469 pins, from    -3.1 to   +17.7 ps, largest   +17.7 ps at u_solver/tp_1[19]$_DFF_P_/CLK
    FAIL  clock-arrival 447 of 7469 other shared clock pins moved by more than 5.0 ps

The changed revision's sign-off was not run, and its views in ``views/eco``
are still release 1.2's.

6. Sign-off of the Base
=======================

``signoff run --record`` on run 29's base revision (after the last repair
with the 0.15 ns margin, ``make views`` rebuilt first) took 59 minutes with
the kit's extra DRC rules and ended::

    SIGNOFF FAIL bedstraw_pde (not signed off): 29 passed; failed: slack; not applicable: frozen, levels, faults, record

The base's own scripts passed 6 of 6 (floorplan check, clock leaf, scan
shift, scan enable, four-state reset and latency). The views of the base
were rebuilt and committed, and their models matched the flat block (largest
difference -23.08 ps on scan_out[7] at the slow corner, next -3.23 ps on
in_ready). The record figures that the run wrote to ``runs/signoff.csv`` were
not committed, since the base misses setup and the changed revision has no
layout.

The following table compares run 29's base with run 24's, from the
sign-off's power and layout figures.

=============================  ============  ============
Figure                         Run 24        Run 29
=============================  ============  ============
Workload power                 69.14 mW      69.30 mW
Clock network                  19.86 mW      19.62 mW
Registers                      17.72 mW      17.75 mW
Combinational logic            14.44 mW      14.81 mW
SRAMs                          17.13 mW      17.13 mW
Setup slack                    +0.249 ns     -0.004 ns
Hold slack                     +0.061 ns     +0.057 ns
Hold buffers                   1,241         1,058
Cell area                      1.154 mm2     1.161 mm2
Routed wire                    3.40 m        3.78 m
IR drop                        0.13 %        0.10 %
=============================  ============  ============

The longer wire of section 2 shows in the combinational power, and the
smaller tree skew in the clock network's.

7. Not Run
==========

The changed revision of release 1.3 was neither laid out by the committed
script nor signed off. ``make signoff`` did not run from an empty build
folder on this outline, and no ``--release`` run was made. The flow's stages
were run one by one in the working tree (placement, clock tree four times,
global and detailed routing, the final stages three times). Synthesis ran
again and wrote run 24's netlist byte for byte. The
SRAM hold class of section 3 was not changed.
