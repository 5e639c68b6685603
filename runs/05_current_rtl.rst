.. ============================================================================
.. 05_current_rtl.rst: placed timing of the current RTL
.. ============================================================================

==================================
Run 05: Placed Timing, Current RTL
==================================

1. Run
======

The flow was run from synthesis to placement by ``make place`` on the RTL as
it stood after the solver was pipelined (solver latency 18). The
deorientation unit was a working copy that has changed since. Timing was
read by ``make timing`` on ``3_place.odb`` with scan flops, clock gates, 5%
OCV and the setup uncertainty in, with ideal clocks before the tree.

2. Outcome
==========

The summary printed::

    slow   setup WNS   -1.984 ns  TNS   -137.236 ns  hold WNS   -0.689 ns
    fast   setup WNS    2.785 ns  TNS      0.000 ns  hold WNS   -0.287 ns
    divider: worst setup slack 0.056 ns (slow)

    147 endpoints with negative setup slack (slow)
    worst    endpoints levels units                              worst path
    -1.984   111       58     u_deorient -> u_deorient           u_deorient/stage[5]$_DFF_PN0_/Q to u_deorient/rec_product[38]$_DFF_P_/D
    -1.433   33        47     top -> u_deorient                  broadcast[97]$_DFF_P_/Q to u_deorient/minor_q[5]$_DFFE_PP_/D
    -0.144   1         11     u_slice_t12_im -> top              u_slice_t12_im/wsum[5]$_DFF_P_/Q to gather[77]$_DFF_P_/D
    -0.136   2         18     u_slice_t13_re -> top              u_slice_t13_re/wsum[4]$_DFF_P_/Q to gather[63]$_DFF_P_/D

The divider loop has no negative slack. The placed setup target of the
plan (-0.35 ns) is missed by two groups of paths inside the deorientation
unit:

* From the slot counter ``stage[5]`` through the reciprocal evaluator's
  operand selection and multiplier to ``rec_product``, 58 cells and 8.4 ns,
  all of them inside one pipeline stage. The path has no long wire.
* From the transport's ``broadcast`` registers through the subtraction
  x = t22 - t33, its magnitude and the normalizing shift to ``minor_q``,
  47 cells and 7.9 ns in one stage.

Both need a register in the RTL. The two transport paths (-0.14 ns) are
wire from the north row's slices to the gather registers and are left to
the repair after the clock tree.

3. Before and after
===================

The following table compares run 04 with this run.

============================  =========  =========
Figure (slow corner)          Run 04     Run 05
============================  =========  =========
Logic cells (signoff size)    57,167     57,121
Setup WNS                     -1.821 ns  -1.984 ns
Setup TNS                     -194 ns    -137 ns
Failing endpoints             230        147
u_cfg to u_solver, worst      -0.845 ns  met
u_solver to u_solver, worst   -0.600 ns  met
Divider loop slack            +0.024 ns  +0.056 ns
Utilization                   52.8 %     53.3 %
Placed instances              71,944     72,181
============================  =========  =========

``make check-floorplan`` passed 17 checks and skipped the scan chain trace.
Hold (-0.689 ns at the slow corner) is on the SRAM data inputs with ideal
clocks and was not repaired, since hold waits for the tree. No global or
detailed routing was run, so routing overflow and DRC were not measured.
