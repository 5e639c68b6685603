.. ============================================================================
.. 02_placement_slew.rst: first placement, long wires at the library's slew
.. ============================================================================

================================================
Run 02: First Placement and the Transition Limit
================================================

1. Run
======

The first placement ran the floorplan of ``flow/floorplan.tcl`` (core
234 rows high, scan flops swapped in, unit regions during global placement)
and the stock placement steps, whose only repair is ``repair_design``. The
configuration unit sat in the west region with the input port. Timing was
read with ``make timing`` at the slow corner with ideal clocks, 5% OCV and
the flow SDC.

2. Outcome
==========

The summary printed::

    slow   setup WNS   -6.383 ns  TNS  -9868.786 ns  hold WNS   -0.679 ns
    fast   setup WNS    0.499 ns  TNS      0.000 ns  hold WNS   -0.283 ns
    divider: worst setup slack -2.299 ns (slow)
    7396 endpoints with negative setup slack (slow)

The worst path ran from a slice's window sum to the transport's gather
register, ten cells, six of them with more than a nanosecond each::

     3    0.366    1.659    1.178    1.650 v _621_/Y (sg13g2_nand2_2)
     5    0.211    2.322    2.422    4.842 ^ _622_/Y (sg13g2_nor3_2)
     3    0.052    1.337    1.685    6.797 v _623_/Y (sg13g2_nand4_1)

The divider loop lost 5.4 ns in twelve ``sg13g2_buf_1`` fanout buffers of
about 0.45 ns each, and the reset trees had ``sg13g2_buf_1`` stages of up to
2.2 ns. The output scale travelled 2.6 mm from ``u_cfg`` in the west region
to the solver.

3. Diagnosis and fix
====================

The library's transition limit is 2.5 ns, so ``repair_design`` left nets of
several hundred micrometres on weak drivers, and the placement stage runs no
timing repair. Three changes followed:

* The flow SDC sets ``set_max_transition 0.75`` for the flow alone, so that
  ``repair_design`` buffers long wires. The sign-off SDCs keep the
  library's limit.
* ``flow/place_repair.tcl`` runs ``repair_timing -setup`` after detailed
  placement, because placed timing is judged on this database.
* The configuration unit left the west region, so that its registers can
  settle beside their readers.

4. Before and after
===================

The following table compares this run with the next (run 03), which
changed only the three items above.

======================  =========  =========
Figure (slow corner)    Run 02     Run 03
======================  =========  =========
Setup WNS               -6.383 ns  -2.179 ns
Setup TNS               -9,869 ns  -2,400 ns
Failing endpoints       7,396      4,711
Divider loop slack      -2.299 ns  -1.372 ns
======================  =========  =========

Hold and utilization were not read in this run, and the per-stage times
were overwritten by the next run.
