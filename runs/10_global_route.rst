.. ============================================================================
.. 10_global_route.rst: global routing of run 09's clock tree database
.. ============================================================================

==============================
Run 10: Global Route on Run 09
==============================

1. Run
======

Global routing ran on run 09's database with ``make global-route`` at seven
threads, pinned to CPUs 8 to 14, with the flow's layer adjustments and its
repair of timing and antennas after routing. The stage took 345 s. Timing
was read with ``make timing TIMING_STAGE=5_1_grt``.

2. Outcome
==========

The router's congestion report printed::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          247055        111233           45.02%             0 /  0 /  0
    Metal3          432232        222880           51.56%             0 /  0 /  0
    Metal4          602754         48446            8.04%             0 /  0 /  0
    Metal5          730506        120407           16.48%             0 /  0 /  0
    Total          2012547        502966           24.99%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 4753447 um

Antenna repair went from 142 violations to 0 in four rounds. The timing
summary printed::

    slow   setup WNS    0.021 ns  TNS      0.000 ns  hold WNS    0.071 ns
    fast   setup WNS    2.538 ns  TNS      0.000 ns  hold WNS   -0.012 ns
    divider: worst setup slack 0.207 ns (slow)

Global routing has no overflow on any layer, and setup is met on the
routing estimate. Hold misses by 12 ps at the fast corner, which the repair
after detailed routing or the ECO stage is expected to take. Metal4 carries
little, since the macros block Metal1 to Metal4 over a quarter of the core.

3. Not run
==========

Detailed routing, extraction, GDS and the sign-off run were not made.
