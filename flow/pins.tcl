# ============================================================================
# pins.tcl: west and east pin orders
# ============================================================================

proc bus_bits {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# Pin orders, south to north
set west_pins [concat \
  [bus_bits scan_in 8] [bus_bits scan_out 8] \
  scan_en test_mode rst_fmt_n rst_core_n \
  in_valid in_ready [bus_bits in_data 72]]
set east_pins [concat out_valid out_ready [bus_bits out_data 68]]

# Each clock enters at the middle of its edge, on the channel's centre line
set west_pins [linsert $west_pins [expr {[llength $west_pins] / 2}] clk_core]
set east_pins [linsert $east_pins [expr {[llength $east_pins] / 2}] clk_fmt]

# Metal3 and Metal5 are the horizontal layers above the cells' own Metal1, so
# a west or east pin leaves the edge without a via. Neighbouring pins take
# alternate layers, which doubles their spacing on each layer.
set pin_layers {Metal3 Metal5}
set pin_pitch  4.20
set pin_size   {0.84 0.42}

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set die    [$block getDieArea]
set core   [$block getCoreArea]
set middle [expr {([$core yMin] + [$core yMax]) / 2.0 / $dbu}]
set track  0.42

# Every pin lies within the channel between the macro rows
set macro_height [expr {[[[ord::get_db] findMaster RM_IHPSG13_1P_256x64_c2_bm_bist] getHeight] / double($dbu)}]
set channel_bottom [expr {[$core yMin] / double($dbu) + $macro_height}]
set channel_top    [expr {[$core yMax] / double($dbu) - $macro_height}]

foreach {edge x pins} [list west [expr {[$die xMin] / double($dbu)}] $west_pins \
                            east [expr {[$die xMax] / double($dbu)}] $east_pins] {
  set first [expr {$middle - ([llength $pins] - 1) / 2.0 * $pin_pitch}]
  set first [expr {round($first / $track) * $track}]
  set last  [expr {$first + ([llength $pins] - 1) * $pin_pitch}]
  if {$first < $channel_bottom || $last > $channel_top} {
    error "$edge pins span $first to $last um, outside the channel ($channel_bottom to $channel_top um)"
  }
  set index 0
  foreach pin $pins {
    set y [expr {$first + $index * $pin_pitch}]
    place_pin -pin_name $pin -layer [lindex $pin_layers [expr {$index % 2}]] \
      -location [list $x $y] -pin_size $pin_size -force_to_die_boundary
    incr index
  }
}
