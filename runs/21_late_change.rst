.. ============================================================================
.. 21_late_change.rst: run 21, the late change on run 20, and release 1.0
.. ============================================================================

==========================================
Run 21: Late Change on Run 20 and Release
==========================================

1. What Ran
===========

Run 21 is ``make eco`` on run 20's final database, the base revision's
signed-off layout, followed by the changed revision's sign-off, its own
checks and views, and the release runs of both revisions.

=================================  ==========  ===========================================
Step                               Commit      Command
=================================  ==========  ===========================================
ECO stage                          453b2cb     ``make eco -o eco-cone NUM_CORES=8``
Frozen macros and supply wiring    453b2cb     ``make check-frozen``
Scan shift of the changed netlist  453b2cb     ``make eco-scan-shift``
Views of the changed revision      453b2cb     ``make views FLOW_VARIANT=eco``
Figures of the changed revision    453b2cb     ``signoff run signoff/bedstraw_pde_eco.toml
                                               --record --only`` every group but drc
Release, base revision             5c2c394     ``signoff run signoff/bedstraw_pde.toml
                                               --release -j 6``
Release, changed revision          5c2c394     ``signoff run signoff/bedstraw_pde_eco.toml
                                               --release -j 6``
=================================  ==========  ===========================================

The ECO stage ran in a build folder whose ``results/.../base`` is run 20's
result folder (commit ff8616c; its flow inputs are unchanged at 453b2cb).
Its changed-RTL synthesis and cone file were copied from the fourth trial's
build folder (``runs/eco_trials.rst``), which made them from the same patches,
synthesis settings and cone script (unchanged since commit 8621b03), so
``-o eco-cone`` kept make from building them again. Commits 453b2cb and
5c2c394 differ from the ECO stage's inputs only in ``runs/signoff.csv``,
``signoff/pending``, the layout-picture script and the Makefile's picture
target. Every step ran pinned to its own cores.

2. ECO Stage
============

Two changes to ``eco/eco.tcl`` made the change meet timing on the first
route round (commits 6cc9e13, 248582f and 453b2cb):

- A setup guard: while repair runs, the change's own four registers get the
  clock's setup uncertainty plus 1.0 ns before routing (0.4 ns in later
  rounds), as a pin uncertainty that is removed again afterwards. Base
  endpoints, which repair may not touch, keep their own.
- Placement by wire length: each new cell goes to the mean of its nets, with
  base pins within 300 um of the branch register fixed, then fill is cleared
  at its place and legalization moves it. Before this, legalization from one
  anchor had scattered the comparator's 21 gates over 100 x 95 um, about
  60 um from gate to gate. Now they lie within about 90 x 40 um between the
  c0 and tp registers and the branch register.

A fifth trial with only the guard reached +0.630 ns on the placement
estimate and -0.868 ns after the first extraction, and was stopped in its
second round. With both changes, the log gives::

    [INFO FLW-0965] ECO: 217 cells added, 9 dead cells removed.
    [INFO FLW-0968] ECO: 3 flops stitched into scan chain 3 after u_solver/surface_2$_DFFE_PP_.
    [INFO FLW-0992] ECO: 217 new cells placed by wire length, up to 272.3 um from u_solver/surface_2$_DFFE_PP_.
    [INFO FLW-0974] ECO: 76 repeaters on boundary signals, 1480 filler cells removed in all.
    [INFO FLW-0970] ECO: placement estimate before repair, change's worst setup slack 0.450 ns, hold 0.208 ns; ...
    [INFO FLW-0970] ECO: placement estimate after repair, change's worst setup slack 1.236 ns, hold 0.208 ns; ...
    [INFO FLW-0969] ECO: route round 1, 744 nets, 0 of them without guides.
    [WARNING FLW-0987] ECO: 11 nets lost their wires and are routed on their saved guides: ...
    [INFO FLW-0970] ECO: route round 1, extracted, change's worst setup slack 1.210 ns, hold 0.202 ns; design's setup 0.232 ns, hold 0.057 ns.
    [INFO FLW-0972] ECO: cells added 311, resized 0, moved 0, removed 9, antenna diodes added 6, nets rerouted 755.

The placement estimate and the extraction now agree within 26 ps on the
change's paths, so no second round ran. The detailed route ended with no
violation. The stage took 16 minutes at eight threads, and ``make eco``
about 19 minutes with the final report and the GDS. The sign-off command
counts 311 cells added, 9 removed, none resized or moved, and 676 nets
rerouted, against the goal of 400 cells changed. It counts differently from
the stage's 755, which also holds the nets that the stage routed again on
their saved guides.

The design's worst setup path after the change is a base path whose driver
gained loads, ``u_in_port/cfg_addr[3]`` to ``u_cfg/thr_high[2]``
(+0.232 ns, against the base's +0.291 ns elsewhere).

3. Own Checks and Views
=======================

``make check-frozen`` passed::

    PASS  macros: 9 unchanged
    PASS  supply wiring: 73131 unchanged
    PASS  frozen       2 of 2 items

``make eco-scan-shift`` passed all eight chains (``8 passed, 0 failed``);
chain 3 is 1,056 flops long, three more than in the base.

``make views FLOW_VARIANT=eco`` wrote the changed revision's views and its
check passed 13 of 13 (166 ports in the netlist, abstract, three timing
models and the pin orders; supplies on TopMetal1; both SDCs resolved). The
timing models' clock insertion is within 1 ps of the base's (clk_core at the
slow corner 2.201 / 2.898 ns).

4. Sign-off
===========

The ``--record`` run of every group but drc ended::

    SIGNOFF PARTIAL bedstraw_pde-eco (not signed off): 29 passed; not applicable: record; not run: drc, rebuilt, levels, faults

Its figures are the changed revision's rows of ``runs/signoff.csv``: setup
+0.232 ns, hold +0.057 ns, power 103.45 mW, IR drop 0.12 %, cell area
1.220 mm2, 58,467 logic cells, wire length 3.93 m and 311 cells changed.

The release runs ended:

    SIGNOFF PASS bedstraw_pde: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS bedstraw_pde-eco: 31 passed; not applicable: rebuilt, levels, faults

Both ran side by side on commit 5c2c394, at six cores each, in 1,050 s and
1,130 s. The lock group compared the locked limits, and the record group
compared each revision's figures with ``runs/signoff.csv`` (18 of 18 items
for the base, 19 of 19 for the changed revision). A release leaves out the kit's extra DRC rules at this size. Run
20's non-release run had found no marker with them, and on run 21's changed
layout ``signoff run signoff/bedstraw_pde_eco.toml --only drc`` (commit
5c2c394, eight cores, 4,288 s) ran 862 rules and found none either::

    PASS  drc          3 of 3 items passed, 4288 s The changed revision's frozen group passed 6 of 6
against run 20's final database, with the three new flops as its only
clock-tree change.

After the release, ``make eco-reset4`` (5 of 5 reset cases on the changed
RTL's synthesized netlist) and ``make eco-latency`` (56 cycles on the
changed RTL) were added to the changed revision's own checks and passed,
with ``check-frozen`` and ``eco-scan-shift`` again, through
``tools/run_ci.sh`` (4 passed, 0 failed).

5. Pictures
===========

.. image:: img/run21_eco_final.png
   :width: 100%

The changed revision of run 21, made by ``make layout-image
FLOW_VARIANT=eco TIMING_STAGE=6_final``. It looks like run 20.

.. image:: img/run21_eco_change.png
   :width: 100%

The change's own cells (magenta) between x = 2,800 and 3,300 um and
y = 200 and 600 um, made with ``IMAGE_AREA="2800 200 3300 600"
IMAGE_GROUPS=6``; the rest of the cells are drawn without colour.
