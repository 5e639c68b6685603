# ============================================================================
# cts.tcl: tree balance, port leaves, then timing repair
# ============================================================================

# The flow sources this file inside a procedure, so shared names are global
set ::block       [ord::get_db_block]
set ::delay_cell  sg13g2_buf_2
set ::delay_count 0
set block         $::block

# ----------------------------------------------------------------------------
# Clock pins and arrivals
# ----------------------------------------------------------------------------

# Arrivals are the late ones at the slow corner, because with both corners
# loaded the early arrival belongs to the fast corner.
proc late_arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

proc mean_of {values} {
  return [expr {[::tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc sink_count {net} {
  return [expr {[llength [$net getITerms]] - ([net_driver $net] ne "" ? 1 : 0)}]
}

# Clock gates and SRAMs are no sinks of the port budgets' mean
proc register_clock_pins {clock_name} {
  set pins {}
  foreach pin [all_registers -clock $clock_name -clock_pins] {
    set cell [get_property [$pin instance] ref_name]
    if {$cell eq "sg13g2_slgcp_1" || [string match RM_IHPSG13* $cell]} {
      continue
    }
    lappend pins $pin
  }
  return $pins
}

# Delay buffers are placed on top of their load and move when they are
# legalized, so every measurement follows a legalization.
proc timing_update {} {
  detailed_placement
  estimate_parasitics -placement
  array unset ::root_of
}

# Delay buffers go in through the resizer, whose edits the timer follows
proc add_delay {pin count} {
  set iterm [sta::sta_to_db_pin [get_pins $pin]]
  for {set index 0} {$index < $count} {incr index} {
    set name clkdly_[incr ::delay_count]
    insert_buffer -buffer_cell $::delay_cell -load_pins [get_pins $pin] \
      -buffer_name $name -net_name clknet_$name
    [$iterm getNet] setSigType CLOCK
  }
}

# ----------------------------------------------------------------------------
# Tree balance
# ----------------------------------------------------------------------------

# The point that a flop's clock is balanced from: the input of a tap or split
# buffer, or a clock gate's clock pin
proc balance_root {net} {
  set name [$net getName]
  if {[info exists ::root_of($name)]} {
    return $::root_of($name)
  }
  set root ""
  set driver [net_driver $net]
  if {$driver ne ""} {
    set inst [$driver getInst]
    if {[string match clkbuf_tap_* [$inst getName]] || [string match clkbuf_split_* [$inst getName]]} {
      set root [$inst getName]/A
    } elseif {[$inst findITerm GATE] ne "NULL"} {
      set root [$inst getName]/CLK
    } elseif {[$inst findITerm A] ne "NULL" && [[$inst findITerm A] getNet] ne "NULL"} {
      set root [balance_root [[$inst findITerm A] getNet]]
    }
  }
  set ::root_of($name) $root
  return $root
}

# The mean that 95 % of the flops reach or pass. A few late groups are left
# above it rather than delaying every other group to match them.
proc upper_mean {groups means} {
  set total 0
  dict for {root values} $groups {
    incr total [llength $values]
  }
  set counted 0
  foreach {root mean} [lsort -real -stride 2 -index 1 $means] {
    incr counted [llength [dict get $groups $root]]
    if {$counted >= 0.95 * $total} {
      return $mean
    }
  }
  return $mean
}

# The tree builder balances each listed net on its own, so the taps and the
# gated subtrees arrive at different times. The flops below each earlier
# root are brought to that target by delay buffers ahead of the root, in
# rounds, since a buffer's delay depends on what it drives.
proc balance_tree {clock_name} {
  set stage  0.20
  set target ""
  set before [dict create]
  for {set round 0} {$round < 4} {incr round} {
    timing_update
    set groups [dict create]
    foreach pin [register_clock_pins $clock_name] {
      set root [balance_root [[sta::sta_to_db_pin $pin] getNet]]
      if {$root ne ""} {
        dict lappend groups $root [late_arrival $pin]
      }
    }
    set means [dict create]
    dict for {root values} $groups {
      dict set means $root [mean_of $values]
    }
    if {$target eq ""} {
      set target [upper_mean $groups $means]
    }

    # Stage delay measured on the buffers of the round before
    set shift 0.0
    set count_sum 0
    dict for {root entry} $before {
      lassign $entry mean count
      set shift [expr {$shift + [dict get $means $root] - $mean}]
      incr count_sum $count
    }
    if {$count_sum > 0 && $shift > 0} {
      set stage [expr {$shift / $count_sum}]
    }

    set spread [expr {$target - [tcl::mathfunc::min {*}[dict values $means]]}]
    set added 0
    set before [dict create]
    dict for {root mean} $means {
      set count [expr {int(($target - $mean) / $stage + 0.3)}]
      if {$count > 0} {
        add_delay $root $count
        incr added $count
        dict set before $root [list $mean $count]
      }
    }
    utl::info FLW 953 "Balance $clock_name round $round: [dict size $means] roots, target [format %.3f $target] ns, earliest [format %.3f $spread] ns before it, stage [format %.3f $stage] ns, $added delay buffers."
    if {$added == 0} {
      break
    }
  }
}

# Each SRAM clock pin is brought 0.25 ns ahead of the earliest flop that
# launches to it, or of the mean of those that capture from it if that is
# earlier. The SRAM's hold time is near 1 ns at the slow corner, and the
# early clock also adds to the read path, the tightest in the design, at the
# cost of setup margin on the address and write data, which have over 4 ns
# to spare.
set ::sram_lead 0.25
proc balance_sram_clocks {} {
  for {set round 0} {$round < 3} {incr round} {
    timing_update
    set added 0
    foreach inst [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13*"] {
      set name [get_full_name $inst]
      set capture {}
      foreach pin [get_fanout -from [get_pins $name/A_DOUT*] -endpoints_only -flat] {
        set clock_pin [get_pins -quiet -of_objects [$pin instance] -filter "name == CLK"]
        if {[llength $clock_pin] == 1} {
          lappend capture [late_arrival $clock_pin]
        }
      }
      set launch {}
      set inputs [get_pins -quiet [list $name/A_ADDR* $name/A_DIN* $name/A_MEN $name/A_WEN $name/A_REN]]
      foreach pin [get_fanin -to $inputs -startpoints_only -flat] {
        if {[get_name $pin] eq "CLK"} {
          lappend launch [late_arrival $pin]
        }
      }
      set clock  [late_arrival [get_pins $name/A_CLK]]
      set target [expr {min([tcl::mathfunc::min {*}$launch], [mean_of $capture]) - $::sram_lead}]
      set count  [expr {int(($target - $clock) / 0.10 + 0.4)}]
      if {$count > 0} {
        add_delay $name/A_CLK $count
        incr added $count
      }
      utl::info FLW 954 "SRAM $name round $round: clock [format %.3f $clock] ns, earliest launch [format %.3f [tcl::mathfunc::min {*}$launch]] ns, capture [format %.3f [mean_of $capture]] ns, $count delay buffers."
    }
    if {$added == 0} {
      break
    }
  }
}

# ----------------------------------------------------------------------------
# Wide branch points
# ----------------------------------------------------------------------------

# The tree builder leaves a branch point unbuffered where its segment is
# shorter than the buffer distance, and the net above it then drives up to 16
# buffers (run 29). Such a net's loads are split by position among new
# sg13g2_buf_8, at most eight each, before the tree is balanced.
set fanout_limit 8
set wide_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && [sink_count $net] > $fanout_limit} {
    lappend wide_nets $net
  }
}

# The resizer inserts the buffers, so that the timer follows the edits
set dbu [$block getDbUnitsPerMicron]
set split_count 0
foreach net $wide_nets {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      set box [[$iterm getInst] getBBox]
      lappend loads [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
    }
  }
  set xs [lmap load $loads {lindex $load 0}]
  set ys [lmap load $loads {lindex $load 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set loads [lsort -integer -index $axis $loads]
  set groups [expr {([llength $loads] + $fanout_limit - 1) / $fanout_limit}]
  set size   [expr {([llength $loads] + $groups - 1) / $groups}]
  for {set first 0} {$first < [llength $loads]} {incr first $size} {
    set group [lrange $loads $first [expr {$first + $size - 1}]]
    set pins {}
    foreach load $group {
      set iterm [lindex $load 2]
      lappend pins [get_pins [string map {[ \[ ] \]} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
    }
    set x [expr {[mean_of [lmap load $group {lindex $load 0}]] / $dbu}]
    set y [expr {[mean_of [lmap load $group {lindex $load 1}]] / $dbu}]
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pins -location [list $x $y] \
      -buffer_name clkbuf_fanout_$split_count -net_name clknet_fanout_$split_count
    [[lindex $group 0 2] getNet] setSigType CLOCK
    incr split_count
  }
}
utl::info FLW 957 "Clock nets over the fanout limit after the tree builder: [llength $wide_nets], split by $split_count buffers."

# ----------------------------------------------------------------------------
# Clock wire estimate
# ----------------------------------------------------------------------------

# The platform's clock wire resistance of 2.49 ohm/um made each trunk and
# spine stage read up to 0.11 ns late at the slow corner. Run 24's extraction
# gave those nets, 700 to 800 um long, 0.55 to 0.74 ohm/um at about the
# estimated capacitance, so the columns near the hub, delayed to match the
# outer ones, arrived about 0.3 ns after them once routed. The tree is
# balanced and repaired at 0.65 ohm/um. The slew check keeps the platform
# value.
proc set_tree_wire_rc {} {
  set_wire_rc -clock -resistance 6.5E-04 -capacitance 1.44812E-04
}
set_tree_wire_rc

set_propagated_clock [all_clocks]
balance_tree clk_core
balance_tree clk_fmt
balance_sram_clocks

# ----------------------------------------------------------------------------
# Port register leaves
# ----------------------------------------------------------------------------

# A register on a port path must arrive within the specification's margin of
# its clock's mean. An early one gets delay buffers on its own clock pin. A
# late one moves to a new buffer on an earlier net of its own clock path,
# never above its clock gate, so that it keeps its enable.
proc advance {pin amount} {
  set iterm   [sta::sta_to_db_pin $pin]
  set wanted  [expr {[late_arrival $pin] - $amount}]
  set net     [$iterm getNet]
  set best    ""
  set best_error $amount
  while {1} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    if {[$inst findITerm A] eq "NULL" || [$inst findITerm GATE] ne "NULL"} {
      break
    }
    set parent [[$inst findITerm A] getNet]
    set estimate [expr {[late_arrival [get_pins [$inst getName]/A]] + 0.12}]
    if {[sink_count $parent] < 8 && abs($estimate - $wanted) < $best_error} {
      set best $parent
      set best_error [expr {abs($estimate - $wanted)}]
    }
    set net $parent
  }
  if {$best eq ""} {
    utl::warn FLW 955 "No net with room to advance [get_full_name $pin] by [format %.3f $amount] ns."
    return
  }
  set name clkport_[incr ::delay_count]
  set leaf [odb::dbInst_create $::block [[ord::get_db] findMaster $::delay_cell] $name]
  set leaf_net [odb::dbNet_create $::block clknet_$name]
  $leaf_net setSigType CLOCK
  $leaf setLocation {*}[[$iterm getInst] getLocation]
  $leaf setPlacementStatus PLACED
  [$leaf findITerm A] connect $best
  [$leaf findITerm X] connect $leaf_net
  $iterm disconnect
  $iterm connect $leaf_net
}

proc port_registers {clock_name} {
  set skipped {clk_core clk_fmt rst_core_n rst_fmt_n scan_en test_mode}
  set registers {}
  foreach port [all_inputs] {
    if {[get_name $port] in $skipped} {
      continue
    }
    foreach pin [get_fanout -from $port -endpoints_only -flat] {
      lappend registers {*}[get_pins -quiet -of_objects [$pin instance] -filter "name == CLK"]
    }
  }
  foreach port [all_outputs] {
    foreach pin [get_fanin -to $port -startpoints_only -flat] {
      if {[get_name $pin] eq "CLK"} {
        lappend registers $pin
      }
    }
  }
  set clocked [register_clock_pins $clock_name]
  set found {}
  foreach pin [lsort -unique $registers] {
    if {$pin in $clocked} {
      lappend found $pin
    }
  }
  return $found
}

# Every delay goes in ahead of the first edit made directly in the database,
# after which the resizer's own edits stop with an inconsistent parasitics
# state (EST-0104).
set port_margin 0.15
set late_registers {}
foreach clock_name {clk_core clk_fmt} {
  timing_update
  set mean [mean_of [lmap pin [register_clock_pins $clock_name] {late_arrival $pin}]]
  set early 0
  set late  0
  foreach pin [port_registers $clock_name] {
    set offset [expr {[late_arrival $pin] - $mean}]
    if {$offset < -$port_margin} {
      add_delay [get_full_name $pin] [expr {int(-$offset / 0.10 + 0.5)}]
      incr early
    } elseif {$offset > $port_margin} {
      lappend late_registers [list $pin $offset]
      incr late
    }
  }
  utl::info FLW 956 "Port registers of $clock_name: $early early and $late late of the mean of [format %.3f $mean] ns."
}
foreach entry $late_registers {
  advance {*}$entry
}

# ----------------------------------------------------------------------------
# Late change leaf
# ----------------------------------------------------------------------------

# The late change adds three flops beside the branch register, on a
# free-running leaf. The tree builder fills its leaves to the fanout limit,
# so the branch register and its two nearest neighbours on the same leaf move
# to a leaf of their own, driven from the same parent, which leaves five
# spare sinks. The tree builder's dummy loads (clkload) stay where they are,
# since the late change's check counts flops only. The leaf is made before
# the slew repair, which would otherwise give the branch register a buffer
# of its own and leave it no neighbours (run 29).
set anchor     [$block findInst {u_solver/surface_2$_DFFE_PP_}]
set leaf_net   [[$anchor findITerm CLK] getNet]
set leaf_pin   [net_driver $leaf_net]
set parent_net [[[$leaf_pin getInst] findITerm A] getNet]
if {[sink_count $parent_net] >= 8} {
  utl::error FLW 940 "Clock net [$parent_net getName] has no room for the late change leaf."
}

lassign [$anchor getLocation] anchor_x anchor_y
set neighbours {}
foreach pin [$leaf_net getITerms] {
  if {[$pin isOutputSignal] || [$pin getInst] eq $anchor || [[$pin getMTerm] getName] ne "CLK"} {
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
sta::network_changed
utl::info FLW 941 "Late change leaf clkbuf_late_change: [llength $moved] sinks from [$leaf_net getName]."

# ----------------------------------------------------------------------------
# Clock pin slew
# ----------------------------------------------------------------------------

# The tree builder hangs a few sinks on branch nets a millimetre long, whose
# wire gave them up to 0.35 ns of clock slew (run 15). Each clock pin over
# 0.12 ns at the slow corner gets a buffer of its own beside it, so that the
# typical corner stays under the specification's 0.15 ns after extraction.
# The timer does not follow database edits to pins inside a module until
# told that the netlist changed, and the SDC is read again below.
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
set slew_buffer [[ord::get_db] findMaster sg13g2_buf_4]
set slow_pins {}
foreach pin [get_pins [all_registers -clock_pins]] {
  if {[get_property $pin slew_max] > 0.12} {
    lappend slow_pins [sta::sta_to_db_pin $pin]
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

# ----------------------------------------------------------------------------
# Fanout limit
# ----------------------------------------------------------------------------

# The library's fanout limit of 8 binds every clock net, the trunk, the taps
# and the leaves included
set over {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && [sink_count $net] > $fanout_limit} {
    lappend over "[$net getName] ([sink_count $net])"
  }
}
if {[llength $over] > 0} {
  utl::error FLW 958 "Clock nets over the fanout limit of $fanout_limit: [join $over {, }]."
}

# ----------------------------------------------------------------------------
# Port budgets and repair
# ----------------------------------------------------------------------------

# From here at_mean_arrival measures the tree, so the SDC is read again and
# the port delays count from the registers' mean clock arrival. The flow has
# dropped SDC_FILE by now, hence the project's own variable.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)

set_tree_wire_rc
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
