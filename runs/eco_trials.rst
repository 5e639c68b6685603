.. ============================================================================
.. eco_trials.rst: trials of the late change's layout stage
.. ============================================================================

==================================
Late Change: Layout Stage Trials
==================================

1. Stage
========

``make eco`` synthesizes the changed RTL, copies the cone of the new
decision and of the three BRANCH_SHIFT flops from that netlist into the
base's routed database (``eco/eco_cone.py``, ``eco/eco.tcl``), places the
new cells by legalization beside the branch register, puts the flops on
clkbuf_late_change and into scan chain 3, and routes only the nets that the
change touched. Every trial ran on a copy of a routed base database at four
threads, except the fifth, at eight. The fourth wrote the first routed
database of the changed revision, which missed setup. Run 21
(``21_late_change.rst``) is the stage on run 20's base that met timing and
was signed off.

2. Trial on Run 16
==================

The first route round routed 682 nets with no violation left. After
extraction the change's setup stood at -1.408 ns (the branch_shift outputs
drive about 20 loads each through sg13g2_inv_1 cells), and the timing round
that followed repaired it on the estimate. Its route stopped::

    [ERROR FLW-0975] ECO: route round 2 left unrouted nets.

Between the two routes of that round the count of kept nets fell by two,
which points at antenna repair, which legalizes the whole design after
placing its diodes.

3. Trial on Run 18
==================

The stage now repairs the change before its first route, on the placement
estimate with sign-off's capacitance scale, with every base cell and net
held except the base cells on a new net (the branch register and the scan
flop after the new ones). It locks every cell around antenna repair and
extracts in a separate session. The log of the trial (commit a6b47b3) gives::

    [INFO FLW-0965] ECO: 217 cells added, 9 dead cells removed.
    [INFO FLW-0968] ECO: 3 flops stitched into scan chain 3 after u_solver/surface_2$_DFFE_PP_.
    [INFO FLW-0974] ECO: 76 repeaters on boundary signals, 819 filler cells removed in all.
    [INFO FLW-0970] ECO: placement estimate before repair, change's worst setup slack -0.230 ns, hold 0.212 ns; ...
    [INFO FLW-0970] ECO: placement estimate after repair, change's worst setup slack 0.251 ns, hold 0.187 ns; ...
    [INFO FLW-0969] ECO: route round 1, 728 nets, 0 of them without guides.
    [INFO FLW-0973] ECO: wires of 76726 unrouted nets kept.
    ...
    [INFO FLW-0973] ECO: wires of 76705 unrouted nets kept.
    [WARNING ODB-0232] Net clknet_3_7_0_clk_broadcast is not routed.
    [ERROR FLW-0975] ECO: route round 1 left unrouted nets.

The detailed route ended with one violation and removed the wires of 21
base nets that had no guides (12 deorientation nets, three clock nets and six
top-level nets), which it could not route again. The repair before routing
did its part: the change's setup moved from -0.230 to +0.251 ns on the
estimate with no base cell resized or moved.

The count of kept nets fell by 21 across antenna repair (9 antenna
violations), so antenna repair removed those wires. The stage now gives
every net that lost its wires the guides saved from the base and routes
again. A second trial on run 18 then finished round 1 with every net
routed, one marker left by the router, and on the scaled extraction::

    [WARNING FLW-0987] ECO: 21 nets lost their wires and are routed on their saved guides: ...
    [INFO FLW-0970] ECO: route round 1, extracted, change's worst setup slack -1.084 ns, hold 0.192 ns; ...

The placement estimate (+0.251 ns) had missed the new paths by 1.3 ns. The
timing repair of round 2 brought the design's worst slack back to
-0.115 ns in 17 moves, the base's own miss at u_deorient/linear_a[2], and
then stopped::

    [ERROR ODB-0373] Attempt to connect iterm to dont_touch net u_solver/tp_1\[12\]

Freeing the base nets that reach a new cell before the first route made
repair_design buffer cfg_addr[0] in front of held loads (RSZ-3006, third
trial), so they are freed only for the timing round after routing. The
fourth trial (commit 7069cdd) passed round 1 as the second had, and its
round 2 repaired the change's paths with 15 cells resized and one buffer,
leaving only the base's own -0.115 ns miss::

    [INFO RSZ-0051] Resized 15 instances: 15 up, 0 up match, 0 down, 0 VT
    [INFO FLW-0969] ECO: route round 2, 70 nets, 0 of them without guides.
    [WARNING FLW-0987] ECO: 204 nets lost their wires and are routed on their saved guides: ...

Round 2's route removed the wires of 204 nets that it did not route, most
of them in the solver, and the stage routed them on their saved guides. The
fourth trial then wrote the changed revision's first routed database::

    [INFO FLW-0970] ECO: route round 2, extracted, change's worst setup slack -0.491 ns, hold 0.200 ns; ...
    [INFO FLW-0972] ECO: cells added 315, resized 0, moved 0, removed 9, antenna diodes added 14, nets rerouted 798.

``make check-frozen`` passed on it (9 macros and 73,131 supply shapes
unchanged). The change's own paths still miss setup by 0.491 ns after
extraction, and no sign-off group or scan shift has run on this database.
It rests on run 18's base, not on run 20's.

4. Fifth Trial and Run 21
=========================

The 0.491 ns miss of the fourth trial lay on the comparator's path from
u_solver/branch_shift[0] and from u_solver/tp_1 (-0.115 ns) to
u_solver/surface_2, 21 gates deep. Read gate by gate against the placement
estimate, each gate was about 30 % slower on the extracted wires, and the
gates lay in random order over 100 x 95 um, about 60 um apart along the path,
since legalization had spread them from one anchor. Nets that repair had
changed also had no extracted parasitics in round 2 (EST-0026), which made
round 2's repair read them too well.

The fifth trial (commit 248582f, run 20's base) added a setup guard of 1.0 ns
on the change's registers during the repair before routing. Repair then needed
to free the base nets that reach new cells there too (ODB-0373 on
u_solver/c0_1[3] without that). It reached +0.630 ns on the estimate and
-0.868 ns after the first extraction, and was stopped in its second round.
Run 21 (commit 453b2cb) also placed the new cells by wire length and met
timing in its first round (+1.210 ns on the change, +0.232 ns for the
design).
