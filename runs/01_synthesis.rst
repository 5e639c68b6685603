.. ============================================================================
.. 01_synthesis.rst: first synthesis of the full RTL against the cell plan
.. ============================================================================

==========================
Run 01: First Synthesis
==========================

1. Run
======

The whole RTL was synthesized by ``make synth`` (Yosys with the slang
front end, hierarchy kept, ``ABC_AREA = 1``) with ``CYCLES_PER_PIXEL`` at 4.
The cell count was then taken by the sign-off command::

    signoff run signoff/bedstraw_pde.toml --only size --out build/signoff-size

which printed::

    PASS  size         2 of 2 items passed, 11 s
    figures: synth_cells=60246
    56931 cells (at most 96000), buffers and ties aside; 64000 planned

2. Cells by unit
================

The plan estimates about 32,500 cells. The count per unit, from Yosys's
hierarchical statistics with ABC's buffers and the tie cells left out, is
given in the following table.

=======================  ======  ===========  =====  =====
Unit                     Plan    Logic cells  Flops  Ratio
=======================  ======  ===========  =====  =====
u_deorient               10,000  20,599       1,731  2.06
u_solver (no divider)    4,500   8,933        660    1.99
u_solver/u_div           1,500   2,464        239    1.64
u_slice_* (nine)         6,300   9,231        1,899  1.47
u_coherency              6,000   7,705        440    1.28
u_result_fifo            2,600   6,483        1,415  2.49
Top level (transport)    400     672          296    1.68
u_in_port                600     315          195    0.53
u_out_port               200     279          69     1.40
u_cfg                    600     251          43     0.42
Total                    32,500  56,932       6,987  1.75
=======================  ======  ===========  =====  =====

The count is 1.75 times the plan. The deorientation unit, the solver and the
result FIFO carry two thirds of the excess.

3. Findings
===========

The following are area wins in the RTL. None was applied here, because
logic is neither added nor removed to reach a size.

* The result FIFO's 1,360 storage flops each take a hold multiplexer (about
  1,600 NAND2 and 1,540 O21AI cells) and a tie cell on the reset pin. One
  clock gate per entry, through ``bpde_clock_gate``, would remove the
  multiplexers, about 2,700 cells.
* The deorientation unit carries 717 flops of pass-through delay registers
  (``pass_0`` to ``pass_4``), each with its hold multiplexer, about a sixth
  of the unit. Stage enables through clock gates would remove the
  multiplexers here as well.
* Yosys maps every multiplication as an array of AND gates and adders
  (4,135 XOR and XNOR cells in the deorientation unit, 1,142 in the solver).
  Its ``booth`` pass was not run and was not measured.
* Every flop without a reset gets its own tie cell on ``RESET_B``
  (7,282 ``sg13g2_tiehi``, about 40,000 um2 after scan). They are not counted
  above, but they take area.

4. Flow effects
===============

The floorplan's dead-logic sweep removed 71 flops. Among them were the 19
bits of ``u_solver/tp_1``, which the RTL keeps with ``(* keep *)`` for the
late change. ``flow/keep.tcl`` now holds them with ``set_dont_touch`` through
the sweep, and ``flow/scan.tcl`` releases them. The others are the four low
bits of each window sum, which the transport's rounding never reads, and the
unread valid and completion flags of eight slices.

Synthesis printed 107 warnings of wires without a driver in the coefficient
functions of ``bpde_coeff_pkg`` (``recip_a0``, ``atan_a0``, ``cos_a0`` and
others) as read by the deorientation unit. Whether the tables synthesize as
intended was not checked in this run.
