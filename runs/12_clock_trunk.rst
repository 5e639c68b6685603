.. ============================================================================
.. 12_clock_trunk.rst: a designed clk_core trunk against the stock tree
.. ============================================================================

==================================
Run 12: Designed Clock Trunk Trial
==================================

1. Run
======

The stock tree builder roots clk_core in the middle of the block, so the
clock runs from the west pin to the centre and back, through 30 to 35 cell
levels. Run 12 tried the planned structure instead on the placed database of
the trial run before run 11 (same floorplan and scan chains, the RTL before
the reset change): sg13g2_buf_16 trunk buffers every 402 um along the
channel's centre line from the west pin, a tap at each of the five macro
columns, every sink moved to the nearest tap by x, and each tap delayed by a
chain of buffers until the tap inputs arrived within 40 to 80 ps of the
latest. clk_fmt got its own short trunk from the east pin. The tree builder
then built the leaves below the tap nets and the 66 gated nets
(``clock_tree_synthesis -clk_nets``). Both trees were compared at the clock
tree stage with placement parasitics, one corner per session, by
``tools/clock_report.tcl``, which takes each clock pin's arrival halfway
between its early and late paths.

2. Outcome
==========

The following table compares the stock tree with the trunk.

==================================================  =====================  =====================
Figure                                              Stock tree             Trunk
==================================================  =====================  =====================
clk_core arrival min / mean / max, slow (ns)        3.92 / 4.36 / 4.83     2.56 / 3.41 / 4.52
clk_core arrival min / mean / max, fast (ns)        2.02 / 2.24 / 2.59     1.23 / 1.71 / 2.30
clk_fmt arrival min / mean / max, slow (ns)         1.97 / 2.04 / 2.78     1.90 / 1.92 / 1.94
SRAM capture flops minus A_CLK, slow (ns)           -0.23 to +0.65         +0.72 to +0.87
Port registers over 300 ps from the mean            4 link, 2 scan         4 link, 5 scan
Flop clock pins over 150 ps slew, typical           76                     63
Hold buffers                                        1,829                  769
Setup WNS slow / fast (ns)                          -0.007 / +2.502        -0.349 / +2.758
Hold WNS slow / fast (ns)                           +0.056 / +0.050        +0.051 / +0.048
==================================================  =====================  =====================

The trunk shortens the tree by about 1 ns and needs 1,060 fewer hold
buffers, and it mends clk_fmt, whose reset synchronizer near the west pins
was 0.74 ns late on the stock tree. It is not adopted yet for three reasons.
With ``-clk_nets`` the tree builder does not balance gated branches against
free-running ones, so the transport's gated registers arrive up to 4.52 ns
against a mean of 3.41 ns and the gather-to-broadcast path misses setup by
0.349 ns. The SRAMs sit on shallow subtrees, so their clocks arrive 0.72 to
0.87 ns before their capture flops. The west port registers on their small
free-running leaves stay 0.37 to 0.48 ns before the mean, which the sign-off
rule of 300 ps does not allow, on either tree.

The next trial puts each column's clock gates and SRAM clock pins on a tap
net of their own, balanced against the gated subtrees' depth, aims the
balancing at the free-running flops only, and then moves the port registers'
leaves toward the mean with ``insert_buffer -load_pins`` before repair.

3. Not checked
==============

Neither tree was routed or extracted in this trial, and the sign-off
command's ``clocks`` check was not run on it. The delay chains were sized at
the slow corner only. Run 11 keeps the stock tree.
