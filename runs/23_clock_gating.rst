.. ============================================================================
.. 23_clock_gating.rst: clock-gated RTL, smaller tree buffers, hold fix
.. ============================================================================

======================================================================
Runs 23 to 28: Clock Gating, the Last Hold Fix and the Release Rebuild
======================================================================

1. Cause
========

Release 1.1 drew 103.37 mW on the workload (base) and 103.45 mW (changed),
against the new goal of 85 mW. The power breakdown of run 20
(``runs/power_breakdown.rst``) put 39.57 mW in the clock network, 94 % of it
in the tree builder's buffers, all sg13g2_buf_16, and found no clock gate in
the deorientation unit or the solver, whose 3,149 flops and their subtrees
drew 41.5 mW.

Two changes followed, both in the specification's section 13:

- The RTL gates 3,125 of those flops behind 45 new clock gates, one for each
  group that loads on the same stage bits (specification section 13.2).
- The tree builder takes sg13g2_buf_8 for leaves and branches under
  sg13g2_buf_16 roots. On run 20's placement the clock-tree stage alone
  gave a tree 29 % lower in power at full activity with the same insertion
  delay and skew (section 4).

2. Run 23
=========

Run 23 is ``make signoff`` on a clean clone of commit 0216688 from an empty
build folder, eight threads. The flow took 4,416 s (run 22: 5,313 s).

The clock tree stage placed 111 clock gates, of which four of the
deorientation unit's (its input registers and the pass-through banks of
stages 3, 7 and 11) spread over more than 1,000 um and got gated spines.
It balanced 131 roots::

    [INFO FLW-0951] Gate u_deorient/u_gate_stage_7/u_cell: registers over columns 1 to 3, split into 3.
    [INFO FLW-0953] Balance clk_core round 0: 131 roots, target 3.255 ns, earliest 1.284 ns before it, stage 0.200 ns, 200 delay buffers.
    [INFO FLW-0942] Clock pins over 0.12 ns slew: 51, each now on a buffer of its own.

.. image:: img/run23_final.png
   :width: 100%

Run 23's final layout, drawn by ``make layout-image``.

Global routing ended without overflow on 4.50 m of wire (run 20: 5.07 m).
The route repair inserted 253 hold buffers on the extracted design, and its
second pass repaired setup on the global-route estimate, removing 2
buffers, before the full reroute.

The sign-off run was stopped during DRC, after every other group but the
goals and the record had reported. The hold check failed at one SRAM data
input in every corner and both modes, and the rebuilt views differed from
the committed ones, as expected after a new layout::

    fail hold/func/fast_1p32V_m40C: -0.0377 ns (at least 0), u_slice_t23_im/stored[3]$_DFF_P_/Q to u_slice_t23_im/u_sram/u_macro/A_DIN[19]; 2 of 15697 endpoints miss, by 0.0644 ns in all
    fail hold/func/slow_1p08V_125C: -0.011973 ns (at least 0), u_slice_t23_im/stored[3]$_DFF_P_/Q to u_slice_t23_im/u_sram/u_macro/A_DIN[19]; 1 of 15697 endpoints miss, by 0.01197 ns in all

Setup passed with +0.291 ns at the slow corner. Power, IR drop, routing,
LVS, equivalence, the bench and gate-level simulation passed. The sum over
the power check's instances was 69.14 mW.

The path runs from the capture flop through a capacitance repeater
(``wire10779``, sg13g2_buf_4) that the route repair's second pass had left
on the net. The SRAM's hold time is 0.366 ns at the fast corner, and its
clock arrived 0.061 ns before the launching flop's.

3. Hold fix
===========

The route repair's second pass repairs setup alone, on the global-route
estimate, and may take out hold buffers again. ``make hold-fix``
(``flow/hold_fix.tcl``), now part of ``make final``, repairs hold once more
on the extracted final database at sign-off's capacitance scale with a
margin of 0.05 ns. It locks every cell that the repair did not add or
resize, legalizes, and routes the design again in full, as the route repair
does. On run 23's database it read the same worst slack as the sign-off::

    [INFO FLW-0997] Hold fix: worst hold slack -0.038 ns on the extracted design, margin 0.05 ns.
    [INFO FLW-0998] Hold fix: 2 cells added, 0 resized.
    [INFO FLW-0999] Hold fix: 74535 nets to route again.

4. Tree buffers
===============

The tree builder had chosen sg13g2_buf_16 for every buffer. Before run 23,
the clock-tree stage was run three times from run 20's placement
(``make do-4_1_cts`` in a build folder of its own, four threads) with the
buffer lists in the following table, and each result was read in OpenROAD
with the functional SDC, propagated clocks and placement parasitics, without
workload activity, so every clock net toggles at the clock's rate. The trial
lists were chosen from the cause, not swept: a leaf of eight flops needs far
less drive than sg13g2_buf_16 gives.

=============================  ========  ======  ===========  ==========  =========
Leaf and branch buffers        Clock mW  buf_16  Smaller      Slew fixes  Target ns
=============================  ========  ======  ===========  ==========  =========
buf_16 (run 20's tree)             48.3   2,403  0                     0      3.238
buf_4 leaves, buf_16 branches      37.3   1,811  560 buf_4             0      3.238
buf_8 leaves and branches          34.3     821  1,632 buf_8          10      3.286
=============================  ========  ======  ===========  ==========  =========

Slew fixes are clock pins over 0.12 ns at the slow corner that the tree
script put on buffers of their own, and the target is the balance mean. The
skew report gave the same latencies in all three (clk_core 2.33 ns to the
latest flop, 1.37 ns of setup skew against the transport's gate, which the
tree script balances afterwards). The third list was taken for run 23.
These figures are at full activity, so the workload saving is smaller.

5. Run 24
=========

Run 24 is run 23's database after ``make hold-fix``, with the late change
laid out on it by ``make eco`` and both revisions signed off with
``--record``. The hold fix's reroute ended without a marker after antenna
repair, and the sign-off's hold check passed at every corner and mode. The
late change added 307 cells, resized and moved none, removed 10 and added 7
antenna diodes, with 657 nets rerouted (run 21: 311 cells on run 20)::

    [INFO FLW-0972] ECO: cells added 307, resized 0, moved 0, removed 10, antenna diodes added 7, nets rerouted 657.

.. image:: img/run24_final.png
   :width: 100%

Run 24's base revision after the hold fix, drawn by ``make layout-image``
from its final database.

The following table compares run 24 with release 1.1. Slacks are the worst
of both modes at any corner, as the sign-off reports them.

=============================  ============  ============  ============  ============
Figure                         Base, run 20  Base, run 24  Changed, 21   Changed, 24
=============================  ============  ============  ============  ============
Workload power                 103.37 mW     69.14 mW      103.45 mW     69.24 mW
Setup slack                    +0.291 ns     +0.249 ns     +0.232 ns     +0.249 ns
Hold slack                     +0.058 ns     +0.061 ns     +0.057 ns     +0.051 ns
Clock gates                    66            111           66            111
Clock network cells            3,448         3,807         \-            \-
Hold buffers                   863           1,241         \-            \-
Wire length (global route)     5.07 m        4.50 m        \-            \-
Flow wall time                 5,313 s       4,416 s       \-            \-
=============================  ============  ============  ============  ============

The power of each revision is the sum over the sign-off's power instances.
The clock network and hold buffer counts are the power breakdown's, and the
flow's wall time excludes the hold fix, which took 20 minutes.

The ``--record`` runs on run 24's build (the flow of commit 0216688 and the
hold fix and ECO stage as in commit bc8639b; both ran the extra DRC
rules) ended::

    SIGNOFF PASS bedstraw_pde: 30 passed; not applicable: frozen, levels, faults, record
    SIGNOFF PASS bedstraw_pde-eco: 31 passed; not applicable: levels, faults, record

They took 3,556 s and 3,569 s side by side at six cores each. The base's
own scripts passed 4 of 5. ``make check-final`` failed on utilization at
placement alone, 50.9 % against 52 +- 1 %, because the outline of release
1.1 was kept (``signoff/pending``)::

    FAIL  utilization  50.9 % (cells 1032992 um2, macros 838625 um2, core 3673801 um2; target 52 +- 1 %)

The changed revision's own scripts passed 4 of 4 (frozen check, scan
shift, latency and four-state reset). Both revisions' views were written by
``make views`` from these databases in 287 s and 272 s, and their models
matched the flat block (largest difference -27.0 ps on scan_out[7] at the
fast corner, otherwise 2.24 ps).

The first release 1.2 candidate was commit 1dd613f, which adds these views
and the renewed ``runs/signoff.csv``. ``signoff run --release`` on it, with run 24's build,
took about 23 minutes for both revisions side by side at four cores each
and ended::

    SIGNOFF PASS bedstraw_pde: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS bedstraw_pde-eco: 32 passed; not applicable: levels, faults

A clean ``make final NUM_CORES=8`` on a fresh clone of commit 402bd3d,
whose flow, ECO and sign-off inputs equal the release commit's (run 25),
took 98 minutes from an empty build folder. Its hold fix read the same
-0.038 ns and added the same 2 cells, and its final netlist, DEF and SDC
were byte-identical to run 24's base.

6. Probes on Run 24's Databases
===============================

Two probes read run 24's final databases in OpenROAD outside the sign-off,
at the slow corner (slow Liberty of the cells and SRAMs, each revision's
slow SPEF and functional SDC from ``make views``). Their scripts were not
committed.

The changed revision's later clock insertion. The latest rising arrival at
each of the 7,377 clk_core register clock pins that both revisions share was
read with sta::vertex_worst_arrival_path_rf. Every one is later in the
changed revision, by 12.1 to 125.0 ps (4,343 pins by 10 to 20 ps, 1,248 by
40 to 50 ps, 35 by over 120 ps, the gather registers among them). The
SPEF files show why. The late-change script reroutes every net whose
pins changed and every net with a Metal1 or Metal2 segment within 0.48 um
of a new or changed cell. That took in five nets of the tree's upper
levels, and their new routes carry more capacitance::

    clknet_gated_spine_6_1    0.0866 -> 0.2077 pF
    clknet_gated_spine_5_1    0.1067 -> 0.1690 pF
    clknet_trunk_clk_core_3   0.2850 -> 0.3415 pF
    clknet_gated_spine_3_2    0.2104 -> 0.2607 pF
    clknet_gated_spine_4_2    0.2738 -> 0.3149 pF

clkbuf_trunk_clk_core_3 lies above all 7,377 of them (a walk down the
tree from its output, through buffers and clock gates, reached every one),
so each gets its share; the gated spines add the rest to their own
registers. The tree's cells are
unchanged (the sign-off's frozen check passed), and the changed revision's
sign-off timed these routes (setup +0.249 ns, hold +0.051 ns, port
registers 0.122 ns from the mean). The late-change script keeps no clock
net out of that rule; a later revision of it should place new cells off
the tree's upper-level wires or keep those nets' routes.

Correction (run 29's checks). The explanation above is wrong. The own clock
network check of run 29 (``make eco-clock-network``) and an op-for-op
comparison of the two databases found every segment of these five nets
unchanged. Their added capacitance is coupling to the change's new nets,
mostly repeater chains of the configuration bus routed beside them (55 fF
of the trunk net's rise, 42 fF of it to u_solver/eco_repeater_net_57). The
nets that the late change did route again were 26 leaf and branch nets
beside the change and the late leaf itself (Bedstraw-PDE Verification,
section 3.4).

scan_en at the change from shift to capture. With the case analysis on
scan_en lifted and an input delay of 0 against clk_core at its port (the
functional SDC's driving cell kept), scan_en's latest arrival at a scan or
test enable pin was 5.356 ns (u_solver/pd_14[11]), and every clk_core scan
and test enable met setup at the next edge with at least 3.330 ns
(u_result_fifo/g_row[4].u_gate). scan_en still is not timed in a signed-off
mode, and the probe did not read hold or the fast corner.

7. Runs 26 and 27: The Release Rebuild
======================================

Run 26 is ``make signoff`` on a clean clone of commit 1dd613f from an empty
build folder, eight threads (``NUM_CORES = 8``), from 09:57:05 to 13:26:29
UTC (3 h 29 min). Each part's wall time, from the logs that
``tools/timed_part.sh`` writes in ``build/signoff``:

==========================  =========  ==================================================
Part                        Wall time  Result
==========================  =========  ==================================================
eco-synth                   74 s       passed (the changed RTL's synthesis, beside flow)
flow (``make final``)       6,769 s    passed
views-base                  354 s      passed
signoff-run-base            4,276 s    SIGNOFF FAIL: rebuilt
own-base                    152 s      4 of 5 (check-final: utilization)
eco-layout (``make eco``)   1,204 s    passed
views-eco                   376 s      passed
signoff-run-eco             4,126 s    SIGNOFF PASS
own-eco                     89 s       4 of 4
==========================  =========  ==================================================

The base part (views, sign-off, own scripts) and the changed part (late
change, views, sign-off, own scripts) ran side by side after the flow. In
the flow, detailed routing took 3,336 s, placement 731 s, global routing
316 s and the clock tree 221 s. The hold fix read -0.038 ns and added the
same 2 cells as in run 24, and with its full reroute it ended 26 minutes
after the first final report. The final netlist, DEF and SDC of both
revisions were byte-identical to run 24's, so run 24's layout picture
(``img/run24_final.png``) shows run 26 too. The late change again added
307 cells and removed 10, with none resized or moved. The verdicts were::

    SIGNOFF FAIL bedstraw_pde (not signed off): 30 passed; failed: rebuilt; not applicable: frozen, levels, faults
    SIGNOFF PASS bedstraw_pde-eco: 32 passed; not applicable: levels, faults

Power, setup and hold equalled run 24's (69.143 and 69.236 mW; +0.249 ns
both; +0.061 and +0.051 ns). The base failed the rebuilt check on four of
its six timing models::

    fail views/base/bedstraw_pde_func_slow.lib: 2 entries differ from build/views/base/bedstraw_pde_func_slow.lib: bedstraw_pde/rst_core_n/timing/(its groups), bedstraw_pde/rst_core_n/timing/(its groups)

rst_core_n has a setup check to clk_core and one to clk_fmt (and in shift
mode rst_fmt_n two as well), and write_timing_model wrote them in the
other order than in run 24's session, from a byte-identical database, SPEF
and SDC. With each pin's timing groups sorted, every rebuilt model equalled
the committed one. The changed revision's models came out in run 24's
order. Commit 3c1d3cd makes ``make views`` write each run of timing groups
sorted by related pin, timing type and text. The own scripts failed only
on the kept outline's utilization, as in run 24 (``signoff/pending``).

Run 27 rebuilt both revisions' views with that script on run 26's build:
the LEF, SDCs and pin orders came out byte-identical to the committed ones,
and each model equalled the committed model of run 24 with its groups
sorted. Its model-against-flat
comparison passed for both revisions. The rewritten models are
committed in db81a03, the release 1.2 commit. ``signoff run --release`` on
that commit, on run 26's build at six cores per revision side by side,
ended::

    SIGNOFF PASS bedstraw_pde: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS bedstraw_pde-eco: 32 passed; not applicable: levels, faults

Both took 15 minutes (13:32 to 13:47 UTC). The rebuilt check passed 10 of
10 items on each revision, and the record group passed against
``runs/signoff.csv`` on both.

8. Run 28: The Release Commit Rebuilt
=====================================

Run 28 is ``make signoff`` on a clean clone of the release commit db81a03
from an empty build folder, eight threads, from 14:19:13 to 17:35:02 UTC
(3 h 16 min). Each part's wall time:

==========================  =========  ==================================================
Part                        Wall time  Result
==========================  =========  ==================================================
eco-synth                   62 s       passed (the changed RTL's synthesis, beside flow)
flow (``make final``)       6,178 s    passed
views-base                  337 s      passed
signoff-run-base            4,147 s    SIGNOFF PASS
own-base                    138 s      4 of 5 (check-final: utilization)
eco-layout (``make eco``)   1,197 s    passed
views-eco                   345 s      passed
signoff-run-eco             3,950 s    SIGNOFF PASS
own-eco                     79 s       4 of 4
==========================  =========  ==================================================

In the flow (elapsed times from its stage logs), global placement took
102 s, placement repair 372 s, detailed placement 114 s, the clock tree
223 s, global routing 322 s and detailed routing 3,206 s. The hold fix
again read -0.038 ns and added the same 2 hold buffers and 3 diodes; it
ended at 15:59:19, 25 minutes after the first fill. The late change again
added 307 cells and removed 10, with none resized or moved, 7 antenna
diodes and 657 nets rerouted. Both revisions' final netlist, DEF and SDC
were byte-identical to run 26's, and so to run 24's, and each of the 10
committed view files of each revision equalled the file that the run wrote
in ``build/views``. The verdicts were::

    SIGNOFF PASS bedstraw_pde: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS bedstraw_pde-eco: 32 passed; not applicable: levels, faults

Power, setup and hold equalled run 24's: 69.143 and 69.236 mW; +0.249 ns
on both; +0.061 ns (base, fast corner) and +0.051 ns (changed). The own
scripts failed only on the kept outline's utilization (50.9 % against
52 +- 1 %, ``signoff/pending``), so ``make signoff`` ended with exit
status 2. Run 28 ran without ``--release`` and
``--record``; the release run on db81a03 is run 27's.

9. Not Run
==========

The clock-tree power was judged at full activity before routing, since the
workload's activity exists only for a final netlist. The changed revision's
clock tree carries the reroute of section 6. scan_en's change between shift
and capture is not timed in a signed-off mode (section 6 gives the probe).
