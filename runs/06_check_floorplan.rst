.. ============================================================================
.. 06_check_floorplan.rst: the floorplan check on faulty inputs
.. ============================================================================

========================================
Run 06: Floorplan Check on Faulty Inputs
========================================

1. Method
=========

``tools/check_floorplan.tcl`` was run by ``make check-floorplan`` on a copy
of run 03's placed database, which passes every check, and then on four
inputs that each carry one fault. The scratch inputs were made in
``build/flow/check-faults`` and are not kept.

The following table lists how each faulty input was made.

======================  ==============================================================
Input                   Made by
======================  ==============================================================
macro_flipped.odb       ``$inst setOrient R0`` on ``u_slice_t22/u_sram/u_macro`` of
                        the south row (placement status lowered to PLACED and back),
                        then ``write_db``
supply_open.odb         ``[$inst findITerm VDD] disconnect`` on one divider buffer,
                        then ``write_db``
vars_topmetal2.tcl      the flow's ``vars.tcl`` with
                        ``set env(MAX_ROUTING_LAYER) "TopMetal2"``
vars_unmatched_sdc.tcl  the flow's ``vars.tcl`` with ``SDC_FILE`` on a copy of the
                        flow SDC that ends in
                        ``set_load 0.010 [get_ports {out_valid out_vald}]``
======================  ==============================================================

2. Outcome
==========

Each run exited with status 1 (make reported 2). Where the command names no
database, ``CHECK_DATABASE`` pointed at the passing copy. The runs printed::

    make check-floorplan CHECK_DATABASE=build/flow/check-faults/macro_flipped.odb
    FAIL  macro-rows   4 MX flush south, 4 R0 flush north, out of row: u_slice_t22/u_sram/u_macro (R0)
    FAIL  placement    check_placement: DPL-0033
    15 passed, 2 failed, 1 skipped

    make check-floorplan CHECK_DATABASE=build/flow/check-faults/supply_open.odb
    FAIL  supply       u_solver/u_div/fanout10365/VDD not on VDD
    16 passed, 1 failed, 1 skipped

    make check-floorplan CHECK_SETTINGS=build/flow/check-faults/vars_topmetal2.tcl
    FAIL  layers       flow routes signals on Metal2 to TopMetal2
    16 passed, 1 failed, 1 skipped

    make check-floorplan CHECK_SETTINGS=build/flow/check-faults/vars_unmatched_sdc.tcl
    FAIL  sdc          unmatched.sdc read, 1 unmatched objects
    16 passed, 1 failed, 1 skipped

A bus pattern that matches nothing, such as ``[get_ports {out_dat[*]}]``,
stops ``read_sdc`` with an OpenSTA error (``stoi``) instead of a warning. The
check reports that as ``read_sdc stopped`` and fails as well.

The skipped check is the scan chain trace, which waits for chain stitching.
While the chains are open, ``check_setup`` lists the 6,935 scan data inputs
as unconstrained endpoints. The check counts open pins apart and fails on
any other.

The check found one real fault before this run: the supplies of 12,502
repair buffers were open (run 03).
