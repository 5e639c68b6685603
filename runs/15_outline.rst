.. ============================================================================
.. 15_outline.rst: 52 % outline, tree-stage slew and timing-driven placement
.. ============================================================================

===============================================================
Run 15: Outline at 52 %, Clock-Pin Slew and Timing-Driven Trial
===============================================================

1. Run
======

The specification's limits now hold the die area that 52 % utilization
gives at RTL freeze (3,680,000 to 3,790,000 um2), and run 13's die of
3,624,700 um2 lay below it. Run 15 widens the core from 4,043.04 to
4,153.44 um at the same height (die 4,173.60 x 892.08 um, 4.68:1) and holds
the deorientation unit, the solver and the east units at a region density of
0.45 instead of 0.5 (commit af28fe5). It was built from an empty build folder
through placement, the stock tree and global routing at eight threads. Three
side runs followed on its placed database:

* 15b: the tree stage and global routing again with commit dbda21b, which
  gives each clock pin over 0.12 ns of slew a buffer of its own;
* 15t: placement again with timing-driven global placement
  (``GPL_TIMING_DRIVEN=1``), four threads;
* the floorplan check with its tighter utilization tolerance on run 13's
  placed database.

2. Outline and Placement
========================

The floorplan check now allows 1 point around 52 % instead of 2. On run
13's placed database it printed::

    FAIL  utilization  53.4 % (cells 1071617 um2, macros 838625 um2, core 3576150 um2; target 52 +- 1 %)

and on run 15's::

    PASS  outline      die 4173.60 x 892.08 um, aspect 4.68:1 (4.5 to 5.5)
    PASS  utilization  52.3 % (cells 1082643 um2, macros 838625 um2, core 3673801 um2; target 52 +- 1 %)
    PASS  clearance    no cell within 5.0 um of a macro's east or west edge
    19 passed, 0 failed

The picture shows run 15 after placement. The deorientation unit (cyan)
spreads about 10 % wider than in run 13, and the solver (magenta) and the
result FIFO (dark green) are less packed. The channel between the coherency
former (green, west) and the deorientation unit stays nearly empty: the new
spacing does not use it. That channel carries the transport between the west
slices and the units in the middle, and the deorientation unit stays centred
on the macros that hold T22, T33 and Re T23, which it reads.

.. image:: img/run15_placed.png
   :width: 100%

3. Tree Stage
=============

The stock tree on the new placement came out shorter and tighter than run
13's, as the following table shows (``make clock-report`` at the slow corner
and ``make timing``, placement parasitics).

=================================  =====================  =====================  =====================
Figure                             Run 13 (routed,        Run 15, stock tree     Run 15b, slow pins
                                   sign-off)                                     buffered
=================================  =====================  =====================  =====================
clk_core min / mean / max (ns)     \- / 4.12 / \-         3.304 / 3.480 / 3.931  3.304 / 3.480 / 3.931
Port registers off the mean (ns)   -0.563 worst           -0.133 to +0.210       -0.133 to +0.210
Largest clock-pin slew, typ (ns)   0.160                  0.324                  0.074
Clock pins over 0.150 ns, typ      1                      5                      0
Hold buffers after the tree        1,829                  1,534                  1,599
Setup / hold WNS, slow (ns)        \-                     +0.007 / +0.071        -0.058 / +0.071
=================================  =====================  =====================  =====================

The five late pins were sinks that the tree builder hung on branch nets of
up to 1.2 mm (u_cfg/last_column[2] on clknet_6_20_0, with five leaf buffers
from x = 252 to 1,441 um). The tree stage now gives every clock pin over
0.12 ns at the slow corner a sg13g2_buf_4 beside it (11 pins: seven flops and
four SRAM clock pins). The timer did not see these edits on pins inside a
module until ``sta::network_changed`` was called; without it, the slew of a
buffered pin read 0.345 ns as before and the new buffers none at all. Run
15b's setup miss at the tree stage is one path inside the slice u_slice_t12_im
(stored[17] to history[0][17], 36 levels with hold buffers), which repair at
global routing is expected to take.

4. Global Routing
=================

Run 15 routed globally with no overflow (Metal2 45 %, Metal3 52 %) and
5.09 m of wire. ``make timing`` read setup +0.042 ns and hold +0.126 /
+0.050 ns at the slow and fast corners, against +0.075 and +0.097 / -0.107
in run 13. Run 15b, with the slow clock pins buffered, routed globally with
no overflow either and read setup +0.041 ns and hold +0.107 / +0.001 ns.

5. Timing-Driven Placement
==========================

With ``GPL_TIMING_DRIVEN=1`` global placement stopped in its first
non-virtual timing-driven iteration, after its own repair had inserted 5,074
buffers::

    [INFO GPL-0100] Timing-driven iteration 1/2, virtual: false.
    [CRITICAL RSZ-2008] buffering pin input9167/X: wire step options empty

input9167 is one of the 78 port buffers that the same step inserts (RSZ-0027).
The ports with the widest nets are scan_en (7,529 loads) and the resets, which
reach every region. Timing-driven placement stays off, and repair at
placement buffers those nets instead. Run 15's placement met setup by
0.008 ns without it.

6. Not Checked
==============

No run 15 database was routed in detail or signed off. Run 16 carries these
changes to GDS.
