# ============================================================================
# keep.tcl: registers held for the late change
# ============================================================================

# The registered total power (u_solver/tp_1) is read only by the later branch
# rule, so the floorplan's dead-logic sweep would take it out. It stays
# dont_touch until the sweep is over, and scan.tcl releases it.
set_dont_touch [get_cells u_solver/tp_1*]
