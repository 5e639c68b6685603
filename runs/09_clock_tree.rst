.. ============================================================================
.. 09_clock_tree.rst: clock tree and repair on run 08's placement
.. ============================================================================

============================
Run 09: Clock Tree on Run 08
============================

1. Run
======

The clock tree was built on run 08's placed database with ``make cts`` at
seven threads, pinned to CPUs 8 to 14 (commit 9b5cfeb, RTL as in run 08).
The tree uses clusters of 8 sinks and a buffer every 100 um. After the tree
the flow SDC is read again, so that the port budgets count from the mean
clock arrival, and ``repair_timing`` mends setup and hold at both corners
(``flow/cts.tcl``). Timing was read with ``make timing TIMING_STAGE=4_cts``
with propagated clocks. The stage took 118 s.

2. Outcome
==========

Hold repair printed::

    [INFO RSZ-0046] Found 1812 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 1536 hold buffers.

The timing summary printed::

    slow   setup WNS    0.004 ns  TNS      0.000 ns  hold WNS    0.071 ns
    fast   setup WNS    2.538 ns  TNS      0.000 ns  hold WNS    0.047 ns
    divider: worst setup slack 0.071 ns (slow)

    0 endpoints with negative setup slack (slow)

Setup and hold are met at both corners on the estimated parasitics of
placement. The utilization rose from 54 % to 57 % as the flow reports it
(design area over core area), mostly from the hold buffers.

The flow's ``report_clock_skew`` printed::

    5.10 source latency u_slice_t11/wsum_valid$_DFF_PN0_/CLK ^
   -1.98 target latency u_gate_gather/u_cell/CLK ^
    3.27 setup skew

The westmost slice is clocked 3.1 ns after the transport's clock gate. Setup
on these paths is met, since the data travel the same way as the tree, but a
tree whose insertion delay reaches 5.1 ns over a 4 mm block is the first
item to study before routing, because the port budgets and the hold margin
at the fast corner follow it.

3. Not checked
==============

No routing was run in this record, so the slack rests on placement
parasitics. Scan chains were not stitched, so shift-mode hold on the chains
is not yet repaired. The layout picture of this stage is
``img/run09_cts.png``.
