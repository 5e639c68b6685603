.. ============================================================================
.. 03_placement_repair.rst: rebuffer chains, test control and open supplies
.. ============================================================================

===================================================
Run 03: Placement Repair, Test Control and Supplies
===================================================

1. Run
======

This run added the transition limit and the setup repair of run 02 and let
the configuration unit place freely. The RTL was resynthesized first, since
``bpde_deorient.sv`` had changed (57,167 logic cells). Repair stopped after
1,500 iterations with::

    final |  45 |  480 |  417 |  0 |  193 |  +0.3% |  -1.414 |  -317.1 |  -2392.3 |  4710 | u_solver/pc_out\[9\]$_DFFE_PP_/D
    [WARNING RSZ-0062] Unable to repair all setup violations.

``make timing`` on the written database then read a worse slack::

    slow   setup WNS   -2.179 ns  TNS  -2399.531 ns  hold WNS   -0.698 ns
    divider: worst setup slack -1.372 ns (slow)
    4711 endpoints with negative setup slack (slow)

2. Diagnosis
============

Three faults showed.

The worst path, from ``u_cfg/out_scale[1]`` to ``u_solver/pv_out[0]``,
passed 34 ``rebuffer`` cells in a row, 3.8 ns in all, which repair had strung
on a side path::

     1    0.005    0.051    0.169    4.011 ^ u_solver/rebuffer14746/X (sg13g2_buf_1)
     1    0.005    0.045    0.114    4.125 ^ u_solver/rebuffer14745/X (sg13g2_buf_1)
     ...
     1    0.008    0.061    0.120    7.826 ^ u_solver/rebuffer14585/X (sg13g2_buf_1)

About 3,300 of the failing endpoints were scan enable and reset pins, timed
from ``scan_en`` and ``test_mode`` within one 7.04 ns cycle after a 2.8 ns
input delay. Both pins are fixed by case analysis in both sign-off modes, so
only the flow SDC times them, and one functional cycle is a budget that no
mode needs::

     4    0.109    0.685    0.872    5.401 ^ fanout14405/X (sg13g2_buf_1)
                   0.333    0.001    7.734 ^ u_out_port/out_data[57]$_DFFE_PP_/SCE (sg13g2_sdfrbpq_1)
                                    -1.169   slack (VIOLATED)

``make check-floorplan`` failed on the supplies of the new buffers::

    FAIL  supply       u_deorient/wire11872/VDD not on VDD; u_deorient/wire11872/VSS not on VSS;
                       u_deorient/wire11871/VDD not on VDD; 12499 more supply pins open

3. Fix
======

* ``flow/place_repair.tcl`` runs ``repair_timing`` with the moves
  ``unbuffer,sizeup,swap,clone,split``, without rebuffering, and ends with
  ``global_connect``.
* The flow SDC gives paths from ``scan_en`` and ``test_mode`` four core
  cycles (multicycle 4, hold 3) and widens their bound into ``clk_fmt``
  registers to 28.16 ns, with the reason written beside it.

4. Before and after
===================

The following table compares the database before and after the fix, with
the same global placement and design repair.

======================  =========  =========
Figure (slow corner)    Before     After
======================  =========  =========
Setup WNS               -2.179 ns  -2.018 ns
Setup TNS               -2,400 ns  -253 ns
Failing endpoints       4,711      238
Divider loop slack      -1.372 ns  +0.004 ns
Utilization             52.6 %     52.5 %
Open supply pins        12,502     0
======================  =========  =========

Hold was -0.698 ns at the slow corner with ideal clocks, on the SRAM data
inputs, and is left to repair after the clock tree. The configuration unit's
registers still sat in the west, 2.3 mm from the solver (run 04).
