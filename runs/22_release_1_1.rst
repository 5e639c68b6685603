.. ============================================================================
.. 22_release_1_1.rst: run 22, sign-off from an empty build folder, release 1.1
.. ============================================================================

===========================================================
Run 22: Sign-off From an Empty Build Folder and Release 1.1
===========================================================

1. What Ran
===========

Release 1.1 is commit 14e8b95. It changes no layout.
Its views, models, model check, changed-revision cases and model tests are
new, and ``make signoff`` now runs the base's sign-off and the changed
revision's layout and sign-off side by side. Two kinds of run were made on
that commit, as listed in the following table.

=================================  ===========================================  ===========================
Run                                Command                                      Build folder
=================================  ===========================================  ===========================
Release, base revision             ``signoff run signoff/bedstraw_pde.toml      run 20's results, views by
                                   --release -j 6``                             ``make views`` at 14e8b95
Release, changed revision          ``signoff run signoff/bedstraw_pde_eco.toml  run 21's results, views by
                                   --release -j 6``                             ``make views`` at 14e8b95
Sign-off from an empty folder      ``make signoff`` (eight threads)             empty, on a clean clone
=================================  ===========================================  ===========================

The release runs ran one after the other, beside the first part of the
clean ``make signoff``. Both release runs and the clean run had the locked
limits beside the checkout, so the lock group applied.

2. Release Runs
===============

Both revisions passed every check that applies::

    SIGNOFF PASS bedstraw_pde: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS bedstraw_pde-eco: 32 passed; not applicable: levels, faults

The rebuilt group, new in this release, passed 10 of 10 items on each: the
LEF abstract, the six timing models, the pin orders and the two resolved
SDCs of ``views/`` equal those that ``make views`` had just written. The
changed revision ran with the negative-divisor case in ``branch_shift`` and
without a coverage exclusion, and its coverage group passed. The base run
took 953 s and the changed one 1,081 s at six cores. The figures equal
release 1.0's, as the following lines of the two reports show::

    power_mw=103.37 setup_slack_ns=0.29065 hold_slack_ns=0.057759 (base)
    power_mw=103.45 setup_slack_ns=0.23219 hold_slack_ns=0.057274 eco_cells_changed=311 (changed)

As in release 1.0, the release runs leave out the kit's extra DRC rules,
which the clean ``make signoff`` below runs.

3. Sign-off From an Empty Build Folder
======================================

``make signoff`` ran on a clean clone of 14e8b95 with an empty build folder
at the Makefile's eight threads. The changed RTL's synthesis ran beside the
base flow. Once the base's final database existed, the base's views,
sign-off run and own scripts ran beside the changed revision's layout,
views, sign-off run and own scripts. Each part's wall time is given in the
following table, from ``tools/timed_part.sh`` in the logs of
``build/signoff``.

======================================  ==========  ===========  ==========
Part                                    Started     Wall time    Result
======================================  ==========  ===========  ==========
Changed RTL's synthesis                 00:50:05    68 s         passed
Base flow, synthesis to final           00:50:05    5,313 s      passed
Base views (``make views``)             02:18:38    350 s        18 of 18
Base sign-off run                       02:24:28    4,194 s      PASS
Base own scripts                        03:34:22    278 s        5 of 5
Changed layout (``make eco``)           02:18:38    1,164 s      passed
Changed views                           02:38:02    375 s        18 of 18
Changed sign-off run                    02:44:17    4,181 s      PASS
Changed own scripts                     03:53:58    95 s         4 of 4
Whole run                               00:50:05    3 h 05 min   passed
======================================  ==========  ===========  ==========

The base part after the flow took 4,822 s and the changed part 5,815 s, so
the changed part sets the run's length. Of each sign-off run, about 70
minutes went to DRC with the kit's extra rules (4,188 s and 4,172 s). The
sequential ``make signoff`` of 5559d3e took 3 h 59 min from an empty build
folder at the same thread count with the same figures.

The base flow's final netlist, DEF, SDC and scan chain list are
byte-identical to run 20's, and the changed layout's to run 21's, so the
pictures ``img/run20_final.png`` and ``img/run21_eco_final.png`` show this
run's layouts too. The ten text views of each revision that ``make views``
wrote are byte-identical to those committed in ``views/``.

The run ended with both verdicts and every own script passed::

    SIGNOFF PASS bedstraw_pde: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS bedstraw_pde-eco: 32 passed; not applicable: levels, faults

The main figures are those of the release runs and of release 1.0, as the
following table shows.

=============================  ============  ============
Figure                         Base          Changed
=============================  ============  ============
Setup slack                    +0.291 ns     +0.232 ns
Hold slack                     +0.058 ns     +0.057 ns
Power, workload                103.37 mW     103.45 mW
Cells changed by the ECO       \-            311
DRC with extra rules           0 markers     0 markers
Model check, largest           -26.3 ps      -26.3 ps
(fast corner, scan_out[7])
=============================  ============  ============

The own scripts were ``check-final``, ``clock-leaf``, ``scan-shift``,
``reset4`` and ``latency`` on the base and ``check-frozen``,
``eco-scan-shift``, ``eco-reset4`` and ``eco-latency`` on the changed
revision.

4. What Was Not Run
===================

The release runs used run 20's and run 21's result folders, not the clean
run's, whose layouts are the same. No chip-level use of the views was made.
