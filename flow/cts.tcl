# ============================================================================
# cts.tcl: port budgets on the built tree, then timing repair
# ============================================================================

# From here at_mean_arrival measures the tree, so the SDC is read again and
# the port delays count from the registers' mean clock arrival. The flow has
# dropped SDC_FILE by now, hence the project's own variable.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)

estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
