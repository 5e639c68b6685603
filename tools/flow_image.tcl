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
}
foreach {group patterns} $groups {
  foreach pattern $patterns {
    select -type Inst -name $pattern -highlight $group
  }
}

# The picture spans the die at the asked width
set block [ord::get_db_block]
set die   [$block getDieArea]
set area  [list [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die yMin]] \
                [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
set resolution [expr {[ord::dbu_to_microns [$die dx]] / double($::env(IMAGE_WIDTH))}]
save_image -area $area -resolution $resolution $::env(IMAGE_FILE)
