.. ============================================================================
.. 08_transport_rounding.rst: placement with rounding after the channel
.. ============================================================================

=============================================
Run 08: Placement, Rounding After the Channel
=============================================

1. Run
======

Run 07 missed setup on the far slices' window sums, whose rounding adder sat
behind 2 ns of wire across the channel. The gather registers now take the
21-bit sums, and the rounding to 16 bits moved into the broadcast stage
beside the deorientation unit. The flow ran from synthesis to placement with
``make synth floorplan place`` at eight threads, pinned to CPUs 0 to 7, and
timing was read with ``make timing``.

2. Outcome
==========

The size check printed::

    pass cells: 58165 cells (at most 96000), buffers and ties aside; 64000 planned

The timing summary printed::

    slow   setup WNS    0.006 ns  TNS      0.000 ns  hold WNS   -0.687 ns
    fast   setup WNS    3.138 ns  TNS      0.000 ns  hold WNS   -0.286 ns
    divider: worst setup slack 0.006 ns (slow)

    0 endpoints with negative setup slack (slow)

Setup is met at the slow corner with scan flops, clock gates, 5 % OCV and
the 3 % uncertainty, with ideal clocks, and the divider loop, from
``u_solver/u_div/norm_divisor`` to ``residual_sum``, is the worst path. Its
margin of 6 ps leaves nothing for the tree's skew, so it is the first path to
watch after the clock tree. Hold misses by 0.687 ns at the slow corner on the
SRAM data inputs and was not repaired, since hold repair waits for the tree.

``make check-floorplan`` passed 17 checks and skipped the scan chain trace,
since the chains are not stitched yet::

    PASS  utilization  53.6 % (cells 1077275 um2, macros 838625 um2, core 3576150 um2; target 52 +- 2 %)
    PASS  placement    0 unplaced, check_placement clean
    17 passed, 0 failed, 1 skipped

3. Before and after
===================

The following table compares run 07 with this run.

============================  =========  =========
Figure (slow corner)          Run 07     Run 08
============================  =========  =========
Logic cells (signoff size)    58,276     58,165
Setup WNS                     -0.471 ns  +0.006 ns
Setup TNS                     -1.5 ns    0
Failing endpoints             6          0
Divider loop slack            +0.005 ns  +0.006 ns
Utilization                   53.6 %     53.6 %
============================  =========  =========

Stage times at eight threads were 48 s for synthesis, 30 s for the
floorplan, 111 s for global placement, 522 s for design repair and 115 s for
detailed placement with setup repair.

No clock tree, routing or hold repair was run.
