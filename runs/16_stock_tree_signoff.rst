.. ============================================================================
.. 16_stock_tree_signoff.rst: the 52 % outline to GDS on the stock tree
.. ============================================================================

=================================================
Run 16: The 52 % Outline to Sign-off, Stock Tree
=================================================

1. Run
======

Run 16 takes run 15's outline to GDS with the stock tree, the buffered slow
clock pins of run 15b, and a second design repair on global-route estimates
after the repair on extracted parasitics (commit 651b3fd). It was built with
``make signoff SIGNOFF_ARGS=--record`` at eight threads from an empty build
folder on a clean checkout. The sign-off configuration came from commit
bbaf9f7, which renews only the feed points for the wider outline. The flow
took 95 minutes, 48 of them in the route stage, and sign-off 80 minutes, 77
of them in DRC.

2. Outcome
==========

The sign-off command printed::

    FAIL  electrical   17 of 19 items passed, 132 s
          fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_slice_t12_im/u_sram/u_macro/A_DOUT[23] 69.35 fF (at most 64)
    FAIL  slack        38 of 39 items passed, 136 s
          fail setup/func/slow_1p08V_125C: -0.46003 ns (at least 0), u_deorient/stage[19]$_DFF_PN0_/Q to u_deorient/rot_a[7]$_DFF_P_/D; 35 of 15670 endpoints miss, by 8.29 ns in all
    PASS  clocks       16 of 16 items passed, 261 s
    PASS  drc          3 of 3 items passed, 4632 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF FAIL bedstraw_pde (not signed off): 26 passed; failed: slack, electrical

The project's five own scripts passed. The following table compares the
misses with run 13.

===============================  ==============================  ==============================
Item                             Run 13                          Run 16
===============================  ==============================  ==============================
DRC markers                      27 (NBL.c, NBL.d, NW.b1)        0
Clock-pin slew, typical          159.9 ps, 1 pin                 met
Port register skew               0.563 ns against 0.5 ns         met
Buffer output capacitance        389.4 fF against 300 fF         met
SRAM output capacitance          met                             69.35 fF against 64 fF, 1 pin
Setup, slow corner               +0.070 ns                       -0.460 ns, 35 endpoints
Hold, worst corner               +0.023 ns                       +0.052 ns
Die area                         3,624,700 um2 (below the goal)  3,723,186 um2
Power, workload                  100.2 mW                        98.8 mW
Static drop                      0.16 %                          0.13 %
===============================  ==============================  ==============================

The 5 um halo and the cut rows keep every cell and filler clear of the
macros' wells, and DRC is clean. The clocks group passes with the stock
tree once the slow clock pins have buffers of their own.

The setup miss is new. The worst path runs from the deorientation unit's
stage valid bit through a fanout tree of 16 buffers, one of them
fanout17298, a sg13g2_buf_1 at 0.507 ns with 0.519 ns of slew that the
design repair on global-route estimates had inserted after the last setup
repair. On this run's final database, the global-route estimate reads setup
-0.652 ns; repair_timing -setup on it took 10 s and left -0.025 ns with hold
unchanged, so the route repair now repairs setup after that design repair
(commit 7fd53b9).

The SRAM output u_slice_t12_im read_data[23] runs 246 um from the macro pin
to its capture flop. Extracted at nominal, its wire was 54.3 fF before the
full route and 59.6 fF after it. The resizer reports SRAM outputs among its
capacitance violations at the 20 % margin but inserts no buffer on them, so
the miss is not mended by the repair. 50 SRAM outputs run more than 150 um
to their capture flop. The fix belongs at placement, with each capture flop
held beside its SRAM pin, and has not been made.

3. Incremental Route
====================

A probe on run 13's routed database found why an incremental detailed route
of the touched nets became a full route. DRT-1010 did not come up in four
trials. Instead the router routes every net that still has a guide, and the
routed database keeps guides for all 77,000 nets; it writes guide-less nets
back without wires; it raises about 460 spacing markers on kept clock wires
under the tree's non-default rules, which it cannot clear on nets that it
does not route, and so runs all 64 iterations; and cells moved by detailed
placement leave shorts against kept wires. Extraction also strips the
min-area patches from the wires in the database. With guides removed from
kept nets, rules lifted for the route, wires kept and unchanged cells
locked, 647 nets of a trial of the late change routed clean in about 8
minutes at four threads. The route repair still routes every net again.

4. Not Checked
==============

The stock tree is kept only as the comparison for run 17, which takes the
same design to sign-off with the designed tree.

.. image:: img/run16_final.png
   :width: 100%
