.. ============================================================================
.. verification.rst: testbenches, checks and their coverage
.. ============================================================================

=========================
Bedstraw-PDE Verification
=========================

1. Reference model
==================

The bit-exact model in ``model/`` turns input words into result words,
configuration words and the window edge rule included, and leaves out
credits and timing. ``model/gen_vectors.py`` writes the testbench cases in
``tests/cases/`` from it, and ``make vectors-check`` fails when the committed
cases differ from the generator's output, as it did with one changed word in
``random.in.hex``. ``make model-test`` runs the
model's own tests (37 at the last run).

2. Top-level testbench
======================

``tb/bedstraw_pde_tb.sv`` was written from the specification and the
interface description, separately from the RTL. It drives both clocks,
checks every result against the model's vectors, watches the handshake rules
of both links and stops on a watchdog. Its ten runs are listed in the
following table. All of them take about 13 s together under
``signoff run signoff/bedstraw_pde.toml --only lock,design,bench``.

================  ========  ======================================================
Run               Case      Purpose
================  ========  ======================================================
workload          workload  Sustained 256-pixel tiles with ``out_ready`` high,
                            figure cycles_per_kpixel and the latency to out_valid
backpressure      workload  Random gaps at the input and random ``out_ready``
config            config    Configuration words mid-tile and back to back, the
                            reserved field and unused addresses included
tiles             tiles     Tile widths 5, 6 and 256, clamped widths
bright            bright    The R1 window, the divider cases that pixels reach,
                            rounding steps of the rotation, octant boundaries,
                            full-scale elements
random            random    Fully random samples, code -2048 included
reset_core        resets    Core resets in mid-traffic from a random start state
reset_both        resets    Both resets together in mid-traffic
reset_fmt         random    Formatter resets alone, with the input blocked by
                            credits
reset_sweep       random    Resets at the minimum length in every eighth of either
                            clock's cycle, with an access in the first cycle after
                            each reset ends
================  ========  ======================================================

3. Unit testbenches and own checks
==================================

Each unit bench compares its unit with the model bit for bit and ends with a
line ``N passed, N failed``. ``make unit`` runs them all.

================  ==========================================================
Bench             Checks at the last run
================  ==========================================================
div               200,104 divisions, quotient edges, divisors 1, 0 and
                  negative, dividends at 65,536 times the divisor
solver            19,815 solver inputs
deorient          221,376 checks over 110,804 vectors, one pixel every
                  4 cycles and with random gaps and resets
fifo              98,146 transfers with random clocks, stalls and resets
frontend          input port, slices and the front-end chain
================  ==========================================================

``make latency`` measures the core latency from the completing word to the
FIFO write (56 cycles at the last run, limit 56) and fails above the limit,
as was seen with ``LATENCY_LIMIT=50``. ``make gappa`` proves the error bound
of all 98 polynomial segments, and ``make coeffs-check`` compares the
committed coefficient tables with the generator's output.

4. Mutants
==========

``signoff run --only mutants`` catches 26 of 30 drawn mutants and passes the
control draw (the commit that added the full-scale windows to the bright
case). The survivors were each run or read, and none
is reached by a short test:

* ``u_solver.u_div.norm_low[2]`` stuck at 1. Divisors that pixels can reach
  are below 2^16, so the divider's normalizing shift is at least 3 and the
  bit is a shifted-in zero worth less than one unit of the dividend. The
  quotient, a floor, does not change.
* ``u_rst_core_sync.test_mode`` stuck at 1 in the logic of the FIFO's
  write-pointer synchronizer. That synchronizer then leaves reset two cycles
  early, while no write can happen, since ``in_ready`` stays low for three
  edges after a reset.
* ``u_deorient.pass_1[1]`` and ``u_solver.a_10[12]`` inverted. Both are
  registers that hold their value between loads, so the inverted output is
  fed back and the stored value toggles every cycle. Every read comes an even
  number of cycles after the load, because pixels are exactly 4 cycles apart
  in every unit, and so sees the right value.
* In the control draw, two inverted load enables in the deorientation unit,
  whose inputs are stable in the cycles around the load, and two lost resets
  in the input port (``pace`` and ``draining``), which the clocked logic
  clears during a reset anyway, since the clocks run.

5. Not yet run
==============

Coverage, gate-level simulation of the synthesized and final netlists,
equivalence, the four-state simulation of the reset, and the scan shift
simulation through the chains have not been run. Synthesis warns of undriven
wires in the coefficient functions of ``bpde_coeff_pkg``; the deorientation
unit's standalone netlist was simulated against its unit bench (221,376
checks passed), but the whole engine's netlist was not.
