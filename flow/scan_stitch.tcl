# ============================================================================
# scan_stitch.tcl: scan chains stitched by placed location
# ============================================================================

set block      [ord::get_db_block]
set core_count 7
set fmt_chain  7

# Scan flops by clock
set core_flops {}
set fmt_flops  {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} {
    continue
  }
  set clock_pin [get_pins -of_objects [get_cells [$inst getName]] -filter "name == CLK"]
  set clocks {}
  foreach clock [get_property $clock_pin clocks] {
    lappend clocks [get_name $clock]
  }
  set box [$inst getBBox]
  set entry [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $inst]
  switch -- $clocks {
    clk_core { lappend core_flops $entry }
    clk_fmt  { lappend fmt_flops $entry }
    default  { utl::error FLW 920 "Scan flop [$inst getName] has clocks '$clocks'." }
  }
}

# Chain order
# Core flops are cut into seven bands of equal count, chain 0 southmost. Each
# chain runs east along the lower half of its band and back west along the
# upper half, so that both ends lie at the west edge beside the scan pins.
# The formatter chain snakes the same way through its cluster at the east end.
set chains {}
set core_flops [lsort -integer -index 1 $core_flops]
set total [llength $core_flops]
for {set chain 0} {$chain < $core_count} {incr chain} {
  set first [expr {$chain * $total / $core_count}]
  set last  [expr {($chain + 1) * $total / $core_count - 1}]
  lappend chains [lrange $core_flops $first $last]
}
lappend chains $fmt_flops

set ordered {}
foreach band $chains {
  set band  [lsort -integer -index 1 $band]
  set half  [expr {[llength $band] / 2}]
  set east  [lsort -integer -index 0 [lrange $band 0 [expr {$half - 1}]]]
  set west  [lsort -integer -decreasing -index 0 [lrange $band $half end]]
  set order {}
  foreach entry [concat $east $west] {
    lappend order [lindex $entry 2]
  }

  # A chain must not end on a synchronizer's first stage, where scan_out
  # would sample a flop that crossings expect to go metastable. The last
  # flop trades places with the nearest one outside a synchronizer.
  set end [expr {[llength $order] - 1}]
  if {[string match *sync* [[lindex $order $end] getName]]} {
    for {set index [expr {$end - 1}]} {$index >= 0} {incr index -1} {
      if {![string match *sync* [[lindex $order $index] getName]]} {
        set swap [lindex $order $index]
        lset order $index [lindex $order $end]
        lset order $end $swap
        break
      }
    }
  }
  lappend ordered $order
}

# Stitching
# scan_out leaves through a new buffer beside the last flop, since the last
# flop's output net already carries its functional loads. The RTL's tie-low
# driver of scan_out is removed.
set buffer_master [[ord::get_db] findMaster sg13g2_buf_2]
set report [open $::env(RESULTS_DIR)/scan_chains.txt w]

for {set chain 0} {$chain < [llength $ordered]} {incr chain} {
  set order [lindex $ordered $chain]
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]

  foreach inst $order {
    set scan_pin [$inst findITerm SCD]
    if {[$scan_pin getNet] ne "NULL"} {
      $scan_pin disconnect
    }
    $scan_pin connect $previous

    set output_pin [$inst findITerm Q]
    set previous [$output_pin getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_chain${chain}_[$inst getId]"]
      $output_pin connect $previous
    }
  }

  set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  foreach pin [$out_net getITerms] {
    set driver [$pin getInst]
    $pin disconnect
    set connected 0
    foreach other [$driver getITerms] {
      set net [$other getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        incr connected
      }
    }
    if {$connected == 0} {
      odb::dbInst_destroy $driver
    }
  }

  set last [lindex $order end]
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  set location [$last getLocation]
  $buffer setLocation [lindex $location 0] [lindex $location 1]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $previous
  [$buffer findITerm X] connect $out_net

  set clock [expr {$chain == $fmt_chain ? "clk_fmt" : "clk_core"}]
  puts $report "chain $chain clock $clock length [llength $order] first [[lindex $order 0] getName] last [$last getName]"
}
close $report

global_connect
utl::info FLW 921 "Stitched [llength $ordered] scan chains: [llength $core_flops] clk_core and [llength $fmt_flops] clk_fmt flops."
