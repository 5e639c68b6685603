# ============================================================================
# flow_image.tcl: layout picture with the units in colour
# ============================================================================

read_db $::env(IMAGE_DATABASE)

gui::clear_highlights -1
gui::clear_selections
gui::fit

# Cells and macros only
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Shape Types/Routing/*" visible false
gui::set_display_controls "Misc/Instances/Pins" visible true
gui::set_display_controls "Misc/Scale bar" visible true

# One highlight group for each unit, west to east
set groups {
  0 {u_in_port/* u_cfg/* u_coherency/*}
  1 {u_slice_*}
  2 {u_deorient/*}
  3 {u_solver/*}
  4 {u_solver/u_div/*}
  5 {u_result_fifo/* u_out_port/*}
  6 {u_solver/eco_* u_solver/branch_shift*}
}
# IMAGE_GROUPS names the groups to show (default: all)
set shown [dict keys $groups]
if {[info exists ::env(IMAGE_GROUPS)] && $::env(IMAGE_GROUPS) ne ""} {
  set shown $::env(IMAGE_GROUPS)
}
foreach {group patterns} $groups {
  if {[lsearch -exact $shown $group] < 0} {
    continue
  }
  foreach pattern $patterns {
    select -type Inst -name $pattern -highlight $group
  }
}

# The picture spans the die, or IMAGE_AREA (x0 y0 x1 y1 in um), at the
# asked width. Group 6 holds the late change's own cells, which only the
# changed revision has.
set block [ord::get_db_block]
set die   [$block getDieArea]
set area  [list [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die yMin]] \
                [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
if {[info exists ::env(IMAGE_AREA)] && $::env(IMAGE_AREA) ne ""} {
  set area $::env(IMAGE_AREA)
}
set resolution [expr {([lindex $area 2] - [lindex $area 0]) / double($::env(IMAGE_WIDTH))}]
save_image -area $area -resolution $resolution $::env(IMAGE_FILE)
