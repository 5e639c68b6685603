.. ============================================================================
.. 11_scan_chains.rst: stitched scan chains through the first sign-off run
.. ============================================================================

==============================================
Run 11: Scan Chains, Clock Tree and Sign-off
==============================================

1. Run
======

Run 11 is the first full pass with the reset change of commit f472a58 and
the eight scan chains, built from an empty build folder on a clean checkout
of commit bd5dbf0 with ``make global-route`` at eight threads
(``NUM_CORES = 8``). The chains are stitched by location right after global
placement (``flow/scan_stitch.tcl``), so design repair, detailed placement
and the hold repair after the tree all see them. After the tree the branch
register and its two neighbours move to a leaf of their own
(``clkbuf_late_change``). Timing was read with ``make timing`` on each
stage's database.

2. Outcome
==========

The stitching script printed::

    [INFO FLW-0921] Stitched 8 scan chains: 7368 clk_core and 95 clk_fmt flops.
    [INFO FLW-0941] Late change leaf clkbuf_late_change: 3 sinks from clknet_leaf_271_clk_core_regs.

The chains hold 1,052 or 1,053 clk_core flops each (chains 0 to 6) and 95
clk_fmt flops (chain 7). ``make check-floorplan`` traced all eight from
``scan_in`` to ``scan_out`` through the repair buffers, with every scan flop
on exactly one chain and every chain end in the west tenth of the core.

The timing summaries printed the following figures.

============  ==========  ==========  ================  ===========  ======
Stage         WNS (ns)    TNS (ns)    Hold (ns)         Divider      Time
============  ==========  ==========  ================  ===========  ======
placement     -0.231      -0.420      -0.649 / -0.268   -0.008 ns    18 min
clock tree    +0.010      0           +0.065 / +0.045   +0.036 ns    3 min
global route  +0.031      0           +0.098 / +0.045   +0.263 ns    7 min
============  ==========  ==========  ================  ===========  ======

Hold is given at the slow and the fast corner; at placement it is before any
hold repair. Against run 08 the placed WNS fell from +0.006 to -0.231 ns.
The worst path (gather to broadcast, 14 levels) now also drives a scan
input on the next flop of its chain, and the transport registers' outputs
carry that extra load across the channel. Repair after the tree closed it.
The tree builder's hold repair inserted 1,879 buffers for 1,457 endpoints,
against 1,536 in run 09, since the chains add a short shift path to every
flop.

The router's congestion report printed::

    Metal2          247055        120752           48.88%             0 /  0 /  0
    Metal3          432232        231505           53.56%             0 /  0 /  0
    Metal4          602754         58672            9.73%             0 /  0 /  0
    Metal5          730506        134879           18.46%             0 /  0 /  0
    Total          2012547        545808           27.12%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 5172357 um

Antenna repair after global routing went from 107 violations to 0 in five
rounds. The wirelength rose 9 % over run 10 with the chains. The standard
cells take 1,082,777 um2 after placement, a utilization of 53.7 % with the
macros, and 58 % after the tree and the hold buffers. The database holds
78,069 instances after global routing.

.. image:: img/run11_grt.png
   :width: 100%

3. Detailed Route and Sign-off
==============================

``make final`` routed the database in 31.5 minutes with no violation left
and no antenna, filled it and wrote the GDS; the whole flow from an empty
build took 64 minutes. ``make signoff`` then ran the sign-off command and
the project's own scripts on a clean checkout of commit 9db318c, which
differs from bd5dbf0 only in the bench, documents, sign-off configuration and
own scripts (the flow's inputs are the same, and only the GDS merge ran
again). The command took 65 minutes, most of them in DRC, and printed::

    FAIL  drc          3 of 6 items passed, 3869 s
          fail rule/NBL.c: 5 of '5.3.NBL.c : Min. PWell width between nBuLay regions (different net) is 3.2 um' at (835.01, 807.71)
          fail rule/NBL.d: 16 of '5.3.NBL.d : Min. PWell width between nBuLay and NWell (different net) is 2.2 um' at (834.87, 876.96)
          fail rule/NW.b1: 6 of '5.1.NW.b1 : Min. PWell width between NWell regions (different net) is 1.8 um' at (835.05, 858.93)
    FAIL  slack        33 of 39 items passed
          fail hold/func/slow_1p08V_125C: -0.13551 ns, broadcast[0][143]$_DFF_P_/Q to u_slice_t12_re/stored[17]$_DFF_P_/SCD; 9 of 15652 endpoints miss
          fail hold/func/fast_1p32V_m40C: -0.090936 ns; 27 of 15652 endpoints miss
    FAIL  clocks       14 of 16 items passed
          fail slew/func/typ_1p20V_25C: 167.81 ps (at most 150), u_rst_fmt_sync/stage[1]$_DFF_PN0_/CLK; 5 of 7463 pins over
    FAIL  electrical   13 of 19 items passed
          fail capacitance/func/slow_1p08V_125C: 3 pins over; worst u_slice_t11/u_sram/u_macro/A_DOUT[54] 82.8 fF (at most 64)
    ERROR record       runs/signoff.csv has no row for bedstraw_pde
    SIGNOFF FAIL bedstraw_pde (not signed off): 24 passed; failed: drc, slack, clocks, electrical, record

Every other group passed: bench, coverage (100 % of lines and branches),
mutants, gate-level simulation on both netlists, equivalence, the RTL
comparison, crossings, placement, routing, antennas, grid, LVS, power
(101.9 mW on the workload) and static drop (0.16 %). Setup slack was
+0.136 ns at the slow corner. The project's own scripts passed: the
floorplan and scan check on the placed and final databases, the late change
leaf, the scan shift through all eight chains on the final netlist, the
four-state reset simulation and the latency bench.

The misses have three causes. The scan hop from the transport's gated
registers to a slice's gated capture registers crosses 1.0 ns of clock skew,
which the estimates before routing put lower, so hold repair never saw it.
The extracted wires of three SRAM outputs came out 30 % above the estimate.
The formatter reset synchronizer followed the reset pins to the west end,
1.3 mm from its clock buffer. The well errors lie along the west edge of the
first north SRAM, where the open space had no halo. Run 13 answers the first
three with a repair on extracted parasitics after routing, a capacitance
margin and an east placement of the synchronizer; the halo came after it.

.. image:: img/run11_final.png
   :width: 100%

4. Not checked
==============

The DRC decks do not look inside the SRAM macros, and density was not
checked. The clock tree is the tree builder's own, not the planned trunk.
