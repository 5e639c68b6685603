# ============================================================================
# bedstraw_pde_func.sdc: functional mode sign-off constraints
# ============================================================================

set core_period            7.04
set fmt_period             10.0
set core_setup_uncertainty 0.212
set fmt_setup_uncertainty  0.300

# Link budgets
set in_link_input_delay    2.8
set in_ready_output_delay  3.2
set out_link_output_delay  4.0
set out_ready_input_delay  4.5

# Both test pins are low in operation, so every register takes its D input
# and every reset comes from its synchronizer.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source constraints/bedstraw_pde_common.tcl
