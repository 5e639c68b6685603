.. ============================================================================
.. 13_route_repair.rst: repair on extracted parasitics after detailed routing
.. ============================================================================

=================================================
Run 13: Repair after Routing and Second Sign-off
=================================================

1. Run
======

Run 13 answers three of run 11's misses. After detailed routing, the design
is extracted with the flow's nominal rules and repaired again
(``flow/route_repair.tcl``): design repair with a capacitance margin of
20 %, setup repair, and hold repair with a margin of 0.08 ns. Every signal
net is then routed again on the updated guides, with one round of antenna
repair. Repair at placement and global routing also keeps the capacitance
margin, and the formatter reset synchronizer is held in the east region.
The run was built from an empty build folder on a clean checkout of commit
c94f605 through global routing and of 4680298 from detailed routing on,
which changes only the repair script, with ``make final`` at eight threads,
and ``make signoff SIGNOFF_ARGS=--record`` followed on the same checkout.

2. Outcome
==========

The repair after routing printed::

    [INFO RSZ-0036] Found 17 capacitance violations.
    [INFO RSZ-0046] Found 403 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 389 hold buffers.
    [INFO FLW-0950] Route repair: 72843 nets to route again.

The second detailed route ended with no violation and no antenna. The route
stage took 46 minutes, and the flow 70 minutes in all. The sign-off command
printed::

    PASS  slack        39 of 39 items passed, 164 s
    FAIL  electrical   13 of 19 items passed, 159 s
          fail capacitance/func/slow_1p08V_125C: 6 pins over; worst fanout17069/X 389.4 fF (at most 300), fanout17068/X 378.6 fF (at most 300)
    FAIL  clocks       13 of 16 items passed, 277 s
          fail port_skew/func/slow_1p08V_125C/clk_core: 0.5628 ns (at most 0.5), gather[69]$_DFF_P_/CLK at 3.555, mean 4.118; 1 of 83 port registers over
          fail slew/func/typ_1p20V_25C: 159.93 ps (at most 150), gather[90]$_DFF_P_/CLK; 1 of 7463 pins over
    FAIL  drc          3 of 6 items passed, 4001 s
          fail rule/NBL.c: 5 of '5.3.NBL.c : Min. PWell width between nBuLay regions (different net) is 3.2 um' at (835.01, 807.71)
          fail rule/NBL.d: 16 of '5.3.NBL.d : Min. PWell width between nBuLay and NWell (different net) is 2.2 um' at (834.87, 876.96)
          fail rule/NW.b1: 6 of '5.1.NW.b1 : Min. PWell width between NWell regions (different net) is 1.8 um' at (835.05, 858.93)
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL bedstraw_pde (not signed off): 25 passed; failed: drc, clocks, electrical

Every other group passed, the bench, coverage, mutants, gate-level
simulation, equivalence, the RTL comparison, crossings, LVS, power and
static drop among them, and so did the project's five own scripts. The run
took 70 minutes of flow and 78 minutes of sign-off, 67 of them in DRC.

The following table compares the misses of the two runs.

==========================  ==============================  ==============================
Item                        Run 11                          Run 13
==========================  ==============================  ==============================
Setup, slow corner          +0.136 ns                       +0.070 ns
Hold, worst corner          -0.136 ns, 9 to 27 endpoints    +0.023 ns
SRAM output capacitance     82.8 fF against 64 fF           met
Buffer output capacitance   met                             389.4 fF against 300 fF, 6 pins
Clock-pin slew, typical     167.8 ps, 5 pins                159.9 ps, 1 pin
Port register skew          met                             0.563 ns against 0.5 ns, 1 pin
DRC markers                 27                              27
Power, workload             101.9 mW                        100.2 mW
Static drop                 0.16 %                          0.16 %
==========================  ==============================  ==============================

Hold and the SRAM outputs are closed. The two buffers now over their limit
(fanout17068 and fanout17069, sg13g2_buf_1 on 1.2 mm nets in the west end)
took antenna diodes in the antenna repair that follows the second route,
after design repair had sized them, and the sign-off command counts a
diode's input as load. The one late clock pin (gather[90]) and the one port
register 0.56 ns before the mean (gather[69], the first flop of a scan
chain) are on the transport's gated clock, which the stock tree leaves
unbalanced against the free-running registers. The well-spacing markers
beside the first north SRAM are the same as in run 11, since this run
predates the halo commit.

.. image:: img/run13_final.png
   :width: 100%

3. Not checked
==============

The halo commit (6e53107) was checked through placement only: the floorplan
check found no cell, filler included, within 5 um of a macro's open edge, but
no route or DRC has run on it. The extraction in the repair step uses the
nominal rules, not the sign-off command's scaled ones.
