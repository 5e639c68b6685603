# ============================================================================
# bedstraw_pde_flow.sdc: implementation constraints, both modes at once
# ============================================================================

# Functional clocks, with test_mode and scan_en left free so that the flow
# also times and repairs the shift paths and the reset bypass.
set core_period            7.04
set fmt_period             10.0
set core_setup_uncertainty 0.212
set fmt_setup_uncertainty  0.300

# Link budgets
set in_link_input_delay    2.8
set in_ready_output_delay  3.2
set out_link_output_delay  4.0
set out_ready_input_delay  4.5

source constraints/bedstraw_pde_common.tcl

# Repair limit
# Long wires pass the library's 2.5 ns transition limit and then cost up to
# 2 ns a stage at the slow corner, so the flow buffers them to a tighter one.
set_max_transition 0.75 [current_design]

# Test control
# test_mode and scan_en hold still in operation and change only in test,
# where both clocks shift at 40 ns. Both sign-off modes fix them by case
# analysis, so only this SDC times their trees. Four core cycles (28.16 ns)
# build the scan enable and reset bypass trees for the shift period rather
# than for one functional cycle. The bound into clk_fmt registers is widened
# to match, because the crossing bound would otherwise take precedence.
set test_control [get_ports {scan_en test_mode}]
set test_cycles  4
set_multicycle_path -setup $test_cycles               -from $test_control
set_multicycle_path -hold  [expr {$test_cycles - 1}]  -from $test_control
set_max_delay [expr {$test_cycles * $core_period}] -ignore_clock_latency \
  -from $test_control -to [get_clocks clk_fmt]
