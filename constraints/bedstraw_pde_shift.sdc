# ============================================================================
# bedstraw_pde_shift.sdc: scan shift mode sign-off constraints
# ============================================================================

# Both clocks shift at 25 MHz
set core_period            40.0
set fmt_period             40.0
set core_setup_uncertainty 1.2
set fmt_setup_uncertainty  1.2

# Link ports take the default budget of 40 % of the period
set in_link_input_delay    16.0
set in_ready_output_delay  16.0
set out_link_output_delay  16.0
set out_ready_input_delay  16.0

# Shift holds both test pins high, so every register takes its scan input
# and the reset pins act directly, bypassing the synchronizers.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

source constraints/bedstraw_pde_common.tcl
