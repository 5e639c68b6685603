# ============================================================================
# bedstraw_pde_common.tcl: clocks, ports and crossings of every mode
# ============================================================================

set hold_uncertainty 0.05
set crossing_delay   7.0
set port_fraction    0.4

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_fmt  -period $fmt_period  [get_ports clk_fmt]

set_clock_uncertainty -setup $core_setup_uncertainty [get_clocks clk_core]
set_clock_uncertainty -setup $fmt_setup_uncertainty  [get_clocks clk_fmt]
set_clock_uncertainty -hold  $hold_uncertainty       [get_clocks {clk_core clk_fmt}]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# Port drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]
set fmt_clock  [at_mean_arrival clk_fmt]

# ----------------------------------------------------------------------------
# Input link (clk_core)
# ----------------------------------------------------------------------------

set in_link [get_ports {in_valid in_data[*]}]
set_input_delay  {*}$core_clock -max $in_link_input_delay $in_link
set_input_delay  {*}$core_clock -min 0.0                  $in_link
set_output_delay {*}$core_clock -max $in_ready_output_delay [get_ports in_ready]
set_output_delay {*}$core_clock -min 0.0                    [get_ports in_ready]

# ----------------------------------------------------------------------------
# Output link (clk_fmt)
# ----------------------------------------------------------------------------

set out_link [get_ports {out_valid out_data[*]}]
set_output_delay {*}$fmt_clock -max $out_link_output_delay $out_link
set_output_delay {*}$fmt_clock -min 0.0                    $out_link
set_input_delay  {*}$fmt_clock -max $out_ready_input_delay [get_ports out_ready]
set_input_delay  {*}$fmt_clock -min 0.0                    [get_ports out_ready]

# ----------------------------------------------------------------------------
# Test ports
# ----------------------------------------------------------------------------

# Chains 0 to 6 hold clk_core registers and chain 7 the clk_fmt ones
set core_scan_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set core_port_delay [expr {$port_fraction * $core_period}]
set fmt_port_delay  [expr {$port_fraction * $fmt_period}]

set_input_delay  {*}$core_clock -max $core_port_delay $core_scan_in
set_input_delay  {*}$core_clock -min 0.0              $core_scan_in
set_output_delay {*}$core_clock -max $core_port_delay $core_scan_out
set_output_delay {*}$core_clock -min 0.0              $core_scan_out
set_input_delay  {*}$fmt_clock  -max $fmt_port_delay  [get_ports {scan_in[7]}]
set_input_delay  {*}$fmt_clock  -min 0.0              [get_ports {scan_in[7]}]
set_output_delay {*}$fmt_clock  -max $fmt_port_delay  [get_ports {scan_out[7]}]
set_output_delay {*}$fmt_clock  -min 0.0              [get_ports {scan_out[7]}]

set test_control [get_ports {scan_en test_mode}]
set_input_delay  {*}$core_clock -max $core_port_delay $test_control
set_input_delay  {*}$core_clock -min 0.0              $test_control

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# Both resets are asynchronous to both clocks. The zero delay only gives the
# timer a start for the bound below.
set resets [get_ports {rst_core_n rst_fmt_n}]
set_input_delay 0.0 -clock clk_core [get_ports rst_core_n]
set_input_delay 0.0 -clock clk_fmt  [get_ports rst_fmt_n]

# An asynchronous reset has no edge relation to either clock, so its paths
# into the synchronizers (and in shift mode into every register) are bounded
# instead of timed against a cycle, and their hold check is cut.
set_max_delay $crossing_delay -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# ----------------------------------------------------------------------------
# Clock crossings
# ----------------------------------------------------------------------------

# The result FIFO's Gray write pointer enters its clk_fmt synchronizer, and
# its storage is read in clk_fmt once the synchronized pointer qualifies the
# entry. The clocks are asynchronous, so these paths are bounded with the
# clock latencies left out and their hold check is cut.
set_max_delay $crossing_delay -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_fmt]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fmt]

# The Gray read pointer enters its clk_core synchronizer. Bounded and with
# hold cut for the same reason.
set_max_delay $crossing_delay -ignore_clock_latency -from [get_clocks clk_fmt] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_fmt] -to [get_clocks clk_core]
