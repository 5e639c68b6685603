# ============================================================================
# cts.tcl: port budgets on the built tree, then timing repair
# ============================================================================

# Late change leaf
# The late change adds three flops beside the branch register, on a
# free-running leaf. The tree builder fills its leaves to the fanout limit,
# so the branch register and its two nearest neighbours on the same leaf move
# to a leaf of their own, driven from the same parent, which leaves five
# spare sinks.
set block      [ord::get_db_block]
set anchor     [$block findInst {u_solver/surface_2$_DFFE_PP_}]
set leaf_net   [[$anchor findITerm CLK] getNet]
set leaf_pin   ""
foreach pin [$leaf_net getITerms] {
  if {[$pin isOutputSignal]} {
    set leaf_pin $pin
  }
}
set parent_net [[[$leaf_pin getInst] findITerm A] getNet]
if {[llength [$parent_net getITerms]] > 8} {
  utl::error FLW 940 "Clock net [$parent_net getName] has no room for the late change leaf."
}

lassign [$anchor getLocation] anchor_x anchor_y
set neighbours {}
foreach pin [$leaf_net getITerms] {
  if {[$pin isOutputSignal] || [$pin getInst] eq $anchor} {
    continue
  }
  lassign [[$pin getInst] getLocation] x y
  lappend neighbours [list [expr {abs($x - $anchor_x) + abs($y - $anchor_y)}] $pin]
}
set moved [list [$anchor findITerm CLK]]
foreach entry [lrange [lsort -integer -index 0 $neighbours] 0 1] {
  lappend moved [lindex $entry 1]
}

set late_net  [odb::dbNet_create $block clknet_late_change]
$late_net setSigType CLOCK
set late_leaf [odb::dbInst_create $block [[$leaf_pin getInst] getMaster] clkbuf_late_change]
$late_leaf setLocation $anchor_x $anchor_y
$late_leaf setPlacementStatus PLACED
[$late_leaf findITerm A] connect $parent_net
[$late_leaf findITerm X] connect $late_net
foreach pin $moved {
  $pin disconnect
  $pin connect $late_net
}
global_connect
utl::info FLW 941 "Late change leaf clkbuf_late_change: [llength $moved] sinks from [$leaf_net getName]."

# The timer does not follow database edits to pins inside a module until
# told that the netlist changed.
sta::network_changed

# Slow clock pins
# The tree builder hangs a few sinks on branch nets a millimetre long, whose
# wire gave them up to 0.35 ns of clock slew (run 15). Each clock pin over
# 0.12 ns at the slow corner gets a buffer of its own beside it, so that the
# typical corner stays under the specification's 0.15 ns after extraction.
estimate_parasitics -placement
set slew_buffer [[ord::get_db] findMaster sg13g2_buf_4]
set slow_pins {}
foreach pin [get_pins [all_registers -clock_pins]] {
  set iterm [sta::sta_to_db_pin $pin]
  if {[get_property $pin slew_max] > 0.12 && [$iterm getNet] ne $late_net} {
    lappend slow_pins $iterm
  }
}

set index 0
foreach iterm $slow_pins {
  set parent_net [$iterm getNet]
  set net [odb::dbNet_create $block clknet_slew_$index]
  $net setSigType CLOCK
  set buffer [odb::dbInst_create $block $slew_buffer clkbuf_slew_$index]
  set pin_box [$iterm getBBox]
  $buffer setLocation [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $parent_net
  [$buffer findITerm X] connect $net
  $iterm disconnect
  $iterm connect $net
  incr index
}
global_connect
sta::network_changed
utl::info FLW 942 "Clock pins over 0.12 ns slew: $index, each now on a buffer of its own."

# From here at_mean_arrival measures the tree, so the SDC is read again and
# the port delays count from the registers' mean clock arrival. The flow has
# dropped SDC_FILE by now, hence the project's own variable.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)

estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
