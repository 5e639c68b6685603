# ============================================================================
# scan.tcl: scan flop replacement
# ============================================================================

# The late change's registers leave the dead-logic sweep's protection first
unset_dont_touch [get_cells u_solver/tp_1*]

# Every flop becomes its scan twin here, ahead of the power grid, because
# scan_replace crashes on IHP once the grid is built.
set_dft_config -max_chains 8 -clock_mixing no_mix
scan_replace

# Scan enable
# Each scan flop's enable joins scan_en now, so that placement buffers the
# enable tree. Scan data inputs stay open until the chains are stitched.
set block       [ord::get_db_block]
set scan_enable [$block findNet scan_en]
set joined 0
foreach inst [$block getInsts] {
  set enable_pin [$inst findITerm SCE]
  if {$enable_pin ne "NULL" && [$enable_pin getNet] eq "NULL"} {
    $enable_pin connect $scan_enable
    incr joined
  }
}
utl::info FLW 910 "Scan enable joined to $joined scan flops."
