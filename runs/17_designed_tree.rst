.. ============================================================================
.. 17_designed_tree.rst: the designed clock tree to sign-off
.. ============================================================================

==========================================
Run 17: Designed Clock Tree to Sign-off
==========================================

1. Run
======

Run 17 takes run 16's design to GDS with the designed clock tree of
``flow/clock_trunk.tcl`` and ``flow/cts.tcl`` (specification, section
12.5). It was built with ``make signoff SIGNOFF_ARGS=--record`` at eight
threads from an empty build folder on a clean checkout of commit 339f0bb
through global routing, and of commit 7fd53b9 from detailed routing on,
which adds only the setup repair after the design repair on global-route
estimates (run 16's setup miss). The flow took about 100 minutes, 53 of them
in the route stage, beside run 16's sign-off and other trials.

2. Tree
=======

Three structures were compared at the tree stage on the same placements,
one corner a session, with placement parasitics. The first two rows of the
following table are on run 14's placement (the outline before run 15), the
rest on run 15's.

=================================  ===============  ===============  ===============
Figure                             Stock tree       Attempt 1        Attempt 2
=================================  ===============  ===============  ===============
Run 14, clk_core slow (ns)         4.21 / 4.40 /    3.69 / 3.85 /    2.80 / 2.95 /
                                   4.87             4.17             3.20
Run 14, hold WNS slow / fast (ns)  +0.073 / +0.047  -0.572 / -0.212  +0.026 / +0.028
Run 15, clk_core slow (ns)         3.304 / 3.480 /  \-               2.905 / 3.066 /
                                   3.931                             3.173
Run 15, cell levels to a flop      19 to 26         \-               16 to 22
Run 15, hold buffers               1,599            \-               672
Run 15, setup WNS slow (ns)        -0.058           \-               +0.005
Run 15, port registers off the     -0.134 to        \-               -0.019 to
mean (ns)                          +0.209                            +0.073
Run 15, worst flop clock slew,     0.074            \-               0.097
typical (ns)
=================================  ===============  ===============  ===============

The stock tree roots clk_core in the middle of the block and reaches the
flops through 19 to 26 levels, with gated branches left unbalanced against
free-running ones. Attempt 1 was a serial trunk with chains of buffers to
balance the gated subtrees and SRAMs; it needed 993 delay buffers, and the
chains' spread under 5 % OCV cost 0.57 ns of hold. Attempt 2, the adopted
one, feeds a hub at the middle macro column from the west pin, so every
column is the same number of buffers from the pin, and balances taps,
splits and gates to a common mean. It needs fewer than half the hold
buffers of the stock tree. A fallback that kept the stock tree and only
delayed early port registers was also tried on run 14's placement; it left
late port registers at up to 0.476 ns from the mean and a scan hold path at
-0.179 ns, and is not kept.

3. Outcome
==========

At global routing run 17 read setup +0.094 ns and hold +0.060 / +0.046 ns,
with no overflow. The route repair reported::

    [INFO RSZ-0036] Found 14 capacitance violations.
    [INFO RSZ-0032] Inserted 117 hold buffers.
    [WARNING RSZ-0062] Unable to repair all setup violations.
    [INFO FLW-0950] Route repair: 74972 nets to route again.

(the setup warning is the repair on global-route estimates, which left
-0.077 ns on one endpoint by that estimate). The second detailed route ended
with no violation and no antenna. The sign-off command printed::

    PASS  slack        39 of 39 items passed, 133 s
    PASS  clocks       16 of 16 items passed, 250 s
    FAIL  electrical   15 of 19 items passed, 129 s
          fail capacitance/func/slow_1p08V_125C: 4 pins over; worst u_slice_t11/u_sram/u_macro/A_DOUT[54] 71.39 fF (at most 64), u_slice_t23_re/u_sram/u_macro/A_DOUT[31] 70.87 fF (at most 64)
          fail capacitance/func/typ_1p20V_25C: 1 pins over; worst u_slice_t11/u_sram/u_macro/A_DOUT[54] 64.2 fF (at most 64)
    PASS  drc          3 of 3 items passed, 4078 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF FAIL bedstraw_pde (not signed off): 27 passed; failed: electrical

The project's five own scripts passed (check-final, clock-leaf, scan-shift,
reset4, latency), and ``runs/signoff.csv`` holds this run's recorded
figures.

The following table compares runs 16 and 17.

===============================  ==============================  ==============================
Item                             Run 16 (stock tree)             Run 17 (designed tree)
===============================  ==============================  ==============================
Setup, worst corner and mode     -0.460 ns, 35 endpoints         +0.019 ns
Hold, worst corner and mode      +0.052 ns                       +0.036 ns
Clocks group                     pass                            pass
SRAM output capacitance          69.35 fF, 1 pin                 71.39 fF, 4 pins
DRC markers                      0                               0
Standard-cell area               1.222 mm2                       1.215 mm2
Wire length                      3.91 m                          3.85 m
Power, workload                  98.8 mW                         103.0 mW
Static drop                      0.13 %                          0.13 %
===============================  ==============================  ==============================

4. Open
=======

Four SRAM outputs are over the macro's 64 fF limit, for the same cause as in
run 16: their capture flops lie up to 262 um from the pin, and the resizer
does not buffer SRAM outputs. Commit 188b961 places each capture flop beside
its pin (run 18p), which is not in this run.

.. image:: img/run17_final.png
   :width: 100%
