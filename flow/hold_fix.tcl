# ============================================================================
# hold_fix.tcl: last setup and hold repair on the routed database
# ============================================================================

# The route repair's second pass repairs setup alone, on the global-route
# estimate, and may take hold buffers out again. Run 23 left one SRAM data
# input 0.038 ns short of hold at sign-off's fast corner after the reroute.
# This stage repairs hold once more on the extracted final design, moves
# only the new and resized cells, and routes the design again.
#
# Run 29 left the configuration unit's load enable of out_scale, a chain of
# 16 sg13g2_buf_2 across 2.8 mm, 0.129 ns short of setup at sign-off's slow
# corner, where the route repair's rebuffering had failed (RSZ-0075). The
# stage sizes cells for setup first, without new buffers, since rebuffering
# on the extracted design crashed (signal 11 in makeBufferedNetGroute). Its
# margin of 0.15 ns stands for the full reroute below, which cost that path
# 0.076 ns after a repair to +0.046 ns.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set_propagated_clock [all_clocks]

set block  [ord::get_db_block]
set margin 0.05
set setup_margin 0.15

# ----------------------------------------------------------------------------
# Extracted parasitics at sign-off's scale
# ----------------------------------------------------------------------------

# 6_final.spef is the flow's nominal extraction of this database. Sign-off
# scales every capacitance by 1.12 at the slow corner and 0.88 at the fast
# one.
proc scaled_spef {nominal corner factor} {
  set in [open $nominal r]
  set text [read $in]
  close $in
  if {[regsub {\*C_UNIT 1 PF\n} $text "*C_UNIT $factor PF\n" text] != 1} {
    utl::error FLW 996 "Hold fix: $nominal has no '*C_UNIT 1 PF' line to scale."
  }
  set name $::env(RESULTS_DIR)/6_0_hold_fix_$corner.spef
  set out [open $name w]
  puts -nonewline $out $text
  close $out
  return $name
}

foreach {corner factor} {slow 1.12 fast 0.88} {
  read_spef -corner $corner [scaled_spef $::env(RESULTS_DIR)/6_final.spef $corner $factor]
}

set before [sta::worst_slack -min]
utl::info FLW 997 "Hold fix: worst hold slack [format %.3f $before] ns on the extracted design, margin $margin ns."
utl::info FLW 993 "Hold fix: worst setup slack [format %.3f [sta::worst_slack -max]] ns on the extracted design, margin $setup_margin ns."

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

set states [dict create]
foreach inst [$block getInsts] {
  dict set states [$inst getName] "[[$inst getMaster] getName] [$inst getLocation]"
}

remove_fillers
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin -skip_buffering -skip_gate_cloning -skip_buffer_removal
repair_timing -hold -hold_margin $margin -setup_margin 0
utl::info FLW 995 "Hold fix: worst setup slack [format %.3f [sta::worst_slack -max]] ns and hold slack [format %.3f [sta::worst_slack -min]] ns after repair."

# Only new and resized cells move
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $states $name]
      && [dict get $states $name] eq "[[$inst getMaster] getName] [$inst getLocation]"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_route -end_incremental

set added 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $states $name]} {
    incr added
  } elseif {[lindex [dict get $states $name] 0] ne [[$inst getMaster] getName]} {
    incr resized
  }
}
utl::info FLW 998 "Hold fix: $added cells added, $resized resized."

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------

# Every signal net is routed again, as in the route repair, because an
# incremental route stops on the SRAM pins' access jogs (DRT-1010)
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
utl::info FLW 999 "Hold fix: $rerouted nets to route again."

# The route stage's own arguments
set route_args [list -output_drc $::env(REPORTS_DIR)/6_0_hold_fix_drc.rpt]
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
lappend route_args -verbose 1
detailed_route {*}$route_args
if {[repair_antennas]} {
  detailed_route {*}$route_args
}
if {![design_is_routed -verbose]} {
  utl::error FLW 994 "Hold fix: the route left unrouted nets."
}

# ----------------------------------------------------------------------------
# Fill and results
# ----------------------------------------------------------------------------

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/6_final.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
