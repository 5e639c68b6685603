# ============================================================================
# eco.tcl: late change patched into the routed base database
# ============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(ECO_CONE)

set anchor_name  {u_solver/surface_2$_DFFE_PP_}
set late_leaf    clkbuf_late_change
set fanout_limit 8
set scan_master  sg13g2_sdfrbpq_1

# ----------------------------------------------------------------------------
# Base database
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_BASE_ODB)
read_sdc $::env(ECO_BASE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set db    [ord::get_db]

proc db_escape {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
  set inst [$::block findInst [db_escape $name]]
  if {$inst eq "NULL"} {
    set inst [$::block findInst $name]
  }
  return $inst
}

proc inst_state {inst} {
  return "[[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

proc is_physical {master} {
  return [expr {[$master getType] eq "CORE_SPACER" || [string match sg13g2_antenna* [$master getName]]
                || [string match sg13g2_fill* [$master getName]] || [string match sg13g2_decap* [$master getName]]}]
}

proc distance {inst x y} {
  lassign [$inst getLocation] inst_x inst_y
  return [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
}

proc load_count {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} {
      incr loads
    }
  }
  return [expr {$loads + [llength [$net getBTerms]]}]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Snapshot
set before_insts [dict create]
foreach inst [$block getInsts] {
  dict set before_insts [$inst getName] [inst_state $inst]
}
set before_nets [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set before_nets [$net getName] [net_pins $net]
  }
}

set anchor [find_inst $anchor_name]
if {$anchor eq "NULL"} {
  utl::error FLW 960 "ECO: branch register $anchor_name not found."
}
lassign [$anchor getLocation] anchor_x anchor_y

# ----------------------------------------------------------------------------
# Room beside the branch register
# ----------------------------------------------------------------------------

# Filler cells are removed only where new cells go, nearest first, until
# twice their area is free, so that the rest of the fill stays
set filler_bucket 20000
set filler_index [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    lassign [$inst getLocation] x y
    dict lappend filler_index "[expr {$x / $filler_bucket}],[expr {$y / $filler_bucket}]" [$inst getName]
  }
}

proc clear_fillers {x y needed} {
  set bx [expr {$x / $::filler_bucket}]
  set by [expr {$y / $::filler_bucket}]
  set freed 0
  set removed 0
  for {set ring 0} {$freed < $needed && $ring < 25} {incr ring} {
    set candidates {}
    for {set i [expr {$bx - $ring}]} {$i <= $bx + $ring} {incr i} {
      for {set j [expr {$by - $ring}]} {$j <= $by + $ring} {incr j} {
        if {max(abs($i - $bx), abs($j - $by)) != $ring || ![dict exists $::filler_index "$i,$j"]} {
          continue
        }
        foreach name [dict get $::filler_index "$i,$j"] {
          set inst [$::block findInst $name]
          if {$inst ne "NULL"} {
            lappend candidates [list [distance $inst $x $y] $name]
          }
        }
      }
    }
    foreach entry [lsort -integer -index 0 $candidates] {
      if {$freed >= $needed} {
        break
      }
      set inst [$::block findInst [lindex $entry 1]]
      set master [$inst getMaster]
      set freed [expr {$freed + [$master getWidth] * [$master getHeight]}]
      odb::dbInst_destroy $inst
      incr removed
    }
  }
  return $removed
}

set new_area 0
foreach entry [concat $::eco_cells $::eco_targets] {
  set master [$db findMaster [lindex $entry 1]]
  if {$master eq "NULL"} {
    utl::error FLW 961 "ECO: no master [lindex $entry 1]."
  }
  set new_area [expr {$new_area + [$master getWidth] * [$master getHeight]}]
}
set removed_fill [clear_fillers $anchor_x $anchor_y [expr {2 * $new_area}]]
utl::info FLW 962 "ECO: $removed_fill filler cells removed beside $anchor_name."

global_route -start_incremental

# ----------------------------------------------------------------------------
# Changed registers
# ----------------------------------------------------------------------------

set bit_net [dict create]
set created_insts {}
set serial 0

proc new_net {bit} {
  set name "u_solver/eco_net_$bit"
  while {[$::block findNet $name] ne "NULL"} {
    set name "u_solver/eco_net_${bit}_[incr ::serial]"
  }
  set net [odb::dbNet_create $::block $name]
  dict set ::bit_net $bit $net
  return $net
}

proc place_new {inst} {
  $inst setLocation $::anchor_x $::anchor_y
  $inst setPlacementStatus PLACED
  lappend ::created_insts $inst
}

set targets {}
foreach entry $::eco_targets {
  lassign $entry name type pins
  set inst [find_inst $name]
  if {$inst eq "NULL"} {
    set scan_type [regsub {^sg13g2_dfrbpq_} $type {sg13g2_sdfrbpq_}]
    set inst [odb::dbInst_create $block [$db findMaster $scan_type] [db_escape $name]]
    place_new $inst
    set q_net [new_net [dict get $pins Q]]
    [$inst findITerm Q] connect $q_net
    lappend targets [list $inst 1 $pins]
  } else {
    dict set bit_net [dict get $pins Q] [[$inst findITerm Q] getNet]
    lappend targets [list $inst 0 $pins]
  }
}

# Boundary signals
# Each comes from a register, a port or an unchanged gate of the base. Where
# repair has buffered it, the copy nearest the branch register with room
# under the fanout limit is used.
proc buffered_copies {net} {
  set copies [list $net]
  set index 0
  while {$index < [llength $copies]} {
    set current [lindex $copies $index]
    incr index
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {![string match sg13g2_buf_* [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
        continue
      }
      set output [[$inst findITerm X] getNet]
      if {$output ne "NULL" && [$output getSigType] eq "SIGNAL"} {
        lappend copies $output
      }
    }
  }
  return $copies
}

proc nearest_copy {net needed} {
  set best $net
  set best_distance ""
  foreach copy [buffered_copies $net] {
    if {[load_count $copy] + $needed > $::fanout_limit} {
      continue
    }
    set driver [net_driver $copy]
    if {$driver eq ""} {
      continue
    }
    set gap [distance $driver $::anchor_x $::anchor_y]
    if {$best_distance eq "" || $gap < $best_distance} {
      set best $copy
      set best_distance $gap
    }
  }
  return $best
}

set boundary_loads [dict create]
set uses [dict create]
foreach entry [concat $::eco_cells $::eco_targets] {
  foreach {pin bit} [lindex $entry 2] {
    dict incr uses $bit
  }
}

dict for {bit source} $::eco_boundary {
  lassign $source kind name pin
  switch -- $kind {
    register - driver {
      set inst [find_inst $name]
      if {$inst eq "NULL"} {
        utl::error FLW 963 "ECO: base has no instance $name."
      }
      set net [[$inst findITerm $pin] getNet]
      dict set bit_net $bit [nearest_copy $net [dict get $uses $bit]]
    }
    port {
      dict set bit_net $bit [[$block findBTerm $name] getNet]
    }
    target {
      if {![dict exists $bit_net $bit]} {
        utl::error FLW 964 "ECO: register $name has no output net."
      }
    }
    const {
      set tie [odb::dbInst_create $block [$db findMaster [expr {$name eq "1" ? "sg13g2_tiehi" : "sg13g2_tielo"}]] \
        "u_solver/eco_tie_[incr serial]"]
      place_new $tie
      set net [new_net $bit]
      [$tie findITerm [expr {$name eq "1" ? "L_HI" : "L_LO"}]] connect $net
    }
  }
}

# Gates of the cones
foreach entry $::eco_cells {
  lassign $entry name type pins
  set inst_name "u_solver/eco_[string trim [lindex [split $name /] end] _]"
  while {[$block findInst $inst_name] ne "NULL"} {
    set inst_name "u_solver/eco_[incr serial]"
  }
  set inst [odb::dbInst_create $block [$db findMaster $type] $inst_name]
  place_new $inst
  foreach {pin bit} $pins {
    if {![dict exists $bit_net $bit]} {
      new_net $bit
    }
    [$inst findITerm $pin] connect [dict get $bit_net $bit]
    if {[dict exists $::eco_boundary $bit]} {
      dict lappend boundary_loads $bit [list $inst_name $pin]
    }
  }
}

# Register inputs
set clock_net [[[find_inst $late_leaf] findITerm X] getNet]
set old_inputs {}
foreach entry $targets {
  lassign $entry inst is_new pins
  foreach pin {D RESET_B} {
    if {!$is_new && $pin ne "D"} {
      continue
    }
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne "NULL"} {
      lappend old_inputs [$iterm getNet]
      $iterm disconnect
    }
    set bit [dict get $pins $pin]
    $iterm connect [dict get $bit_net $bit]
    if {[dict exists $::eco_boundary $bit]} {
      dict lappend boundary_loads $bit [list [$inst getName] $pin]
    }
  }
  if {$is_new} {
    [$inst findITerm CLK] connect $clock_net
  }
}

# Scan enable from the nearest scan flop whose enable net has room
set scan_flops {}
foreach inst [$block getInsts] {
  set enable [$inst findITerm SCE]
  if {$enable ne "NULL" && [$enable getNet] ne "NULL" && [lsearch -exact $created_insts $inst] < 0} {
    lappend scan_flops [list [distance $inst $anchor_x $anchor_y] $inst]
  }
}
set scan_flops [lsort -integer -index 0 $scan_flops]
set new_flops {}
foreach entry $targets {
  if {[lindex $entry 1]} {
    lappend new_flops [lindex $entry 0]
  }
}
set enable_net ""
foreach entry $scan_flops {
  set net [[[lindex $entry 1] findITerm SCE] getNet]
  if {[load_count $net] + [llength $new_flops] <= $fanout_limit} {
    set enable_net $net
    break
  }
}
if {$enable_net eq ""} {
  set enable_net [[[lindex $scan_flops 0 1] findITerm SCE] getNet]
}
foreach inst $new_flops {
  [$inst findITerm SCE] connect $enable_net
}

# ----------------------------------------------------------------------------
# Dead gates
# ----------------------------------------------------------------------------

set removed_cells 0
set pending {}
foreach net $old_inputs {
  lappend pending [$net getName]
}
while {[llength $pending] > 0} {
  set net [$block findNet [lindex $pending 0]]
  set pending [lrange $pending 1 end]
  if {$net eq "NULL" || [$net isSpecial] || [load_count $net] > 0} {
    continue
  }
  set driver [net_driver $net]
  if {$driver ne ""} {
    set master [$driver getMaster]
    if {[$master isBlock] || [$driver findITerm CLK] ne "NULL" || [$driver findITerm GATE] ne "NULL"
        || [$driver isDoNotTouch]} {
      continue
    }
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [[$iterm getNet] getName]
      }
    }
    odb::dbInst_destroy $driver
    incr removed_cells
    lappend pending {*}$inputs
  }

  # Antenna diodes of the dead net go with it
  foreach iterm [$net getITerms] {
    odb::dbInst_destroy [$iterm getInst]
    incr removed_cells
  }
  odb::dbNet_destroy $net
}
utl::info FLW 965 "ECO: [llength $created_insts] cells added, $removed_cells dead cells removed."

# ----------------------------------------------------------------------------
# Scan chain
# ----------------------------------------------------------------------------

# Scan successor of a flop: the next SCD pin, through buffers only
proc scan_successor {inst} {
  set nets [list [[$inst findITerm Q] getNet]]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        return [list $load $iterm]
      }
      if {[string match scan_out_buffer_* [$load getName]]} {
        return [list $load $iterm]
      }
      set master [[$load getMaster] getName]
      if {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
        lappend nets [[$load findITerm X] getNet]
      }
    }
  }
  return ""
}

# The nearest base scan flop and the flop after it; the new flops go between
set link ""
foreach entry $scan_flops {
  set previous [lindex $entry 1]
  if {[[$previous findITerm SCD] getNet] eq "NULL"} {
    continue
  }
  set successor [scan_successor $previous]
  if {$successor ne "" && [[lindex $successor 0] findITerm SCD] ne "NULL"} {
    set link [list $previous {*}$successor]
    break
  }
}
if {$link eq ""} {
  utl::error FLW 966 "ECO: no scan link found beside $anchor_name."
}
lassign $link previous next next_pin
set chain_net [$next_pin getNet]
$next_pin disconnect
foreach inst $new_flops {
  [$inst findITerm SCD] connect $chain_net
  set chain_net [[$inst findITerm Q] getNet]
}
$next_pin connect $chain_net

# Chain of the link, from its scan_out port
set walk $next
while {![string match scan_out_buffer_* [$walk getName]]} {
  set step [scan_successor $walk]
  if {$step eq ""} {
    utl::error FLW 967 "ECO: scan chain after [$walk getName] does not reach a scan port."
  }
  set walk [lindex $step 0]
}
set chain_index [lindex [split [$walk getName] _] end]

set chains_in  [open $::env(ECO_BASE_CHAINS)]
set chains_out [open $::env(RESULTS_DIR)/scan_chains.txt w]
foreach line [split [string trimright [read $chains_in] \n] \n] {
  if {[regexp {^chain (\d+) clock (\S+) length (\d+) (.*)$} $line -> index clock length rest] && $index == $chain_index} {
    set line "chain $index clock $clock length [expr {$length + [llength $new_flops]}] $rest"
  }
  puts $chains_out $line
}
close $chains_in
close $chains_out
utl::info FLW 968 "ECO: [llength $new_flops] flops stitched into scan chain $chain_index after [$previous getName]."

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Unchanged cells are locked, so that only new cells move
proc legalize {} {
  set locked {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $::before_insts $name]
        && [dict get $::before_insts $name] eq [inst_state $inst]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

global_connect
legalize

# Repeaters
# Boundary signals from far registers (the configuration bus comes from the
# input port at the west end) reach the new gates through a chain of
# buffers, one every 500 um at most, on a straight line from the driver.
set repeater_step 500000
set repeaters 0
set repeater_master [$db findMaster sg13g2_buf_4]
set repeater_area [expr {[$repeater_master getWidth] * [$repeater_master getHeight]}]
dict for {bit loads} $boundary_loads {
  set net [dict get $bit_net $bit]
  set driver [net_driver $net]
  if {$driver eq "" || [lindex [dict get $::eco_boundary $bit] 0] eq "target"} {
    continue
  }
  lassign [$driver getLocation] driver_x driver_y
  set gap [expr {abs($driver_x - $anchor_x) + abs($driver_y - $anchor_y)}]
  if {$gap < 1.2 * $repeater_step} {
    continue
  }
  set count [expr {($gap + $repeater_step - 1) / $repeater_step}]
  set pins {}
  foreach load $loads {
    lassign $load load_inst load_pin
    lappend pins {*}[get_pins -of_objects [get_cells $load_inst] -filter "name == $load_pin"]
  }
  set units [$block getDbUnitsPerMicron]
  for {set step 0} {$step < $count} {incr step} {
    set x [expr {($driver_x + ($anchor_x - $driver_x) * $step / double($count)) / $units}]
    set y [expr {($driver_y + ($anchor_y - $driver_y) * $step / double($count)) / $units}]
    set source [get_nets -of_objects [lindex $pins 0]]
    insert_buffer -buffer_cell sg13g2_buf_4 -net $source -load_pins $pins -location [list $x $y] \
      -buffer_name u_solver/eco_repeater_$repeaters -net_name u_solver/eco_repeater_net_$repeaters
    incr removed_fill [clear_fillers [expr {round($x * $units)}] [expr {round($y * $units)}] [expr {2 * $repeater_area}]]
    incr repeaters
  }
}
utl::info FLW 974 "ECO: $repeaters repeaters on far boundary signals, $removed_fill filler cells removed in all."
legalize
global_route -end_incremental

# ----------------------------------------------------------------------------
# Incremental route
# ----------------------------------------------------------------------------

# Nets whose pins changed, nets of changed cells, and nets whose Metal1 or
# Metal2 shapes lie on a changed cell are routed again. Every other net loses
# its guides, since the router routes each net that has one, and keeps its
# wires. The stored wires of every net were read back without DRT-1010 in a
# new session.
proc changed_cells {} {
  set cells {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![dict exists $::before_insts $name] || [dict get $::before_insts $name] ne [inst_state $inst]} {
      if {![is_physical [$inst getMaster]]} {
        lappend cells $inst
      }
    }
  }
  return $cells
}

proc nets_to_route {} {
  set nets [dict create]
  foreach net [$::block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    if {![dict exists $::before_nets $name] || [dict get $::before_nets $name] ne [net_pins $net]} {
      dict set nets $name $net
    }
  }

  set bucket 10000
  set margin 480
  array set boxes {}
  foreach inst [changed_cells] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $margin}]
    set y0 [expr {[$box yMin] - $margin}]
    set x1 [expr {[$box xMax] + $margin}]
    set y1 [expr {[$box yMax] + $margin}]
    for {set bx [expr {$x0 / $bucket}]} {$bx <= $x1 / $bucket} {incr bx} {
      for {set by [expr {$y0 / $bucket}]} {$by <= $y1 / $bucket} {incr by} {
        lappend boxes($bx,$by) [list $x0 $y0 $x1 $y1]
      }
    }
  }

  set decoder [odb::dbWireDecoder]
  foreach net [$::block getNets] {
    if {[$net isSpecial] || [dict exists $nets [$net getName]]} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    $decoder begin $wire
    set layer ""
    set last ""
    set hit 0
    while {!$hit} {
      set opcode [$decoder next]
      if {$opcode == 12} {
        break
      }
      if {$opcode <= 3} {
        set layer [[$decoder getLayer] getName]
        set last ""
        continue
      }
      if {$opcode != 4 && $opcode != 5} {
        continue
      }
      set point [$decoder getPoint]
      if {$last eq ""} {
        set last $point
      }
      if {$layer eq "Metal1" || $layer eq "Metal2"} {
        lassign $point px py
        lassign $last lx ly
        set sx0 [expr {min($px, $lx)}]
        set sx1 [expr {max($px, $lx)}]
        set sy0 [expr {min($py, $ly)}]
        set sy1 [expr {max($py, $ly)}]
        for {set bx [expr {$sx0 / $bucket}]} {$bx <= $sx1 / $bucket && !$hit} {incr bx} {
          for {set by [expr {$sy0 / $bucket}]} {$by <= $sy1 / $bucket && !$hit} {incr by} {
            if {![info exists boxes($bx,$by)]} {
              continue
            }
            foreach box $boxes($bx,$by) {
              lassign $box x0 y0 x1 y1
              if {$sx1 >= $x0 && $sx0 <= $x1 && $sy1 >= $y0 && $sy0 <= $y1} {
                set hit 1
                break
              }
            }
          }
        }
      }
      set last $point
    }
    if {$hit} {
      dict set nets [$net getName] $net
    }
  }
  return $nets
}

# The router reads the wires of nets without guides as fixed shapes, but
# writes those nets back with no wires at all. Their wires are copied before
# each route and put back after it.
proc route_keeping_wires {arguments} {
  set copies {}
  foreach net [$::block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL" || [llength [$net getGuides]] > 0} {
      continue
    }
    set copy [odb::dbWire_create $::block]
    $copy append [$net getWire]
    lappend copies $net $copy
  }
  detailed_route {*}$arguments
  foreach {net copy} $copies {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    $copy attach $net
  }
  utl::info FLW 973 "ECO: wires of [expr {[llength $copies] / 2}] unrouted nets kept."
}

# Guides of the nets that are not routed are removed for the route, since
# the router routes each net that has one, and put back after it. A net that
# lost its guides could not be routed in a later round.
proc save_guides {net} {
  set saved {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend saved [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
      [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
    odb::dbGuide_destroy $guide
  }
  return $saved
}

proc restore_guides {net saved} {
  foreach entry $saved {
    lassign $entry layer via_layer x0 y0 x1 y1 congested jumper term
    set guide [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x0 $y0 $x1 $y1] $congested]
    $guide setIsJumper $jumper
    $guide setIsConnectedToTerm $term
  }
}

# The clock nets that are not routed lose their non-default rules for the
# route and get them back after it. Under those rules the router reports
# about 460 spacing markers against the stored clock wires, which it cannot
# remove from nets that it does not route, and it then runs all iterations.
proc route_changed {round} {
  set nets [nets_to_route]
  set lifted_rules {}
  set kept_guides {}
  set unguided {}
  foreach net [$::block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    if {[dict exists $nets [$net getName]]} {
      if {[llength [$net getGuides]] > 0} {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
          odb::dbWire_destroy $wire
        }
        dict set ::rerouted [$net getName] 1
        continue
      }
      lappend unguided [$net getName]
    }
    set saved [save_guides $net]
    if {[llength $saved] > 0} {
      lappend kept_guides $net $saved
    }
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL"} {
      lappend lifted_rules $net $rule
      $net setNonDefaultRule NULL
    }
  }
  utl::info FLW 969 "ECO: route round $round, [dict size $nets] nets, [llength $unguided] of them without guides."
  if {[llength $unguided] > 0} {
    utl::warn FLW 976 "ECO: nets without guides keep their wires: [lrange $unguided 0 19]"
  }

  set arguments [list -output_drc $::env(REPORTS_DIR)/6_0_eco_drc_$round.rpt -verbose 1]
  if {[env_var_exists_and_non_empty DETAILED_ROUTE_END_ITERATION]} {
    lappend arguments -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
  }
  route_keeping_wires $arguments
  if {[repair_antennas]} {
    route_keeping_wires $arguments
  }
  foreach {net rule} $lifted_rules {
    $net setNonDefaultRule $rule
  }
  foreach {net saved} $kept_guides {
    if {[llength [$net getGuides]] == 0} {
      restore_guides $net $saved
    }
  }
  if {![design_is_routed -verbose]} {
    write_db $::env(RESULTS_DIR)/6_0_eco_unrouted.odb
    utl::error FLW 975 "ECO: route round $round left unrouted nets."
  }
}

set rerouted [dict create]
route_changed 1
write_db $::env(RESULTS_DIR)/6_0_eco_route.odb

# ----------------------------------------------------------------------------
# Timing on extracted parasitics
# ----------------------------------------------------------------------------

# Repair runs only where the change broke timing. The base met both margins
# at zero on these parasitics, so repair touches only the changed paths.
define_process_corner -ext_model_index 0 X

# extract_parasitics drops the min-area patches from every wire that it
# reads. The wires are copied before it and put back after it.
proc extract {} {
  set copies {}
  foreach net [$::block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      set copy [odb::dbWire_create $::block]
      $copy append [$net getWire]
      lappend copies $net $copy
    }
  }
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  foreach {net copy} $copies {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    $copy attach $net
  }
  set spef_file $::env(RESULTS_DIR)/6_0_eco.spef
  write_spef $spef_file
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef_file
  }
}

extract
set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_slack  [sta::time_sta_ui [sta::worst_slack_cmd min]]
utl::info FLW 970 "ECO: worst setup slack $setup_slack, hold slack $hold_slack after the change."
report_checks -path_delay max -format end -group_path_count 10
report_checks -path_delay min -format end -group_path_count 10
report_checks -path_delay max -fields {slew cap fanout} -digits 3

# Hold margin as in the route repair: the extraction is nominal, and sign-off
# scales it at the slow and fast corners
set hold_margin 0.08
if {$setup_slack < 0 || $hold_slack < $hold_margin} {
  # Repair buffers may land anywhere in the design, where only fill has room
  remove_fillers
  global_route -start_incremental
  repair_timing -setup -setup_margin 0 -repair_tns 100 -verbose
  repair_timing -hold -setup_margin 0 -hold_margin $hold_margin -verbose
  legalize
  global_route -end_incremental
  route_changed 2
  extract
  utl::info FLW 971 "ECO: worst setup slack [sta::time_sta_ui [sta::worst_slack_cmd max]],\
    hold slack [sta::time_sta_ui [sta::worst_slack_cmd min]] after repair."
  report_checks -path_delay max -format end -group_path_count 10
  report_checks -path_delay min -format end -group_path_count 10
}

# ----------------------------------------------------------------------------
# Fill and results
# ----------------------------------------------------------------------------

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Counts against the base
set added 0
set resized 0
set moved 0
set base_names [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[is_physical [$inst getMaster]]} {
    continue
  }
  if {![dict exists $before_insts $name]} {
    incr added
    continue
  }
  lassign [dict get $before_insts $name] master x y orient
  if {$master ne [[$inst getMaster] getName]} {
    incr resized
  } elseif {"$x $y $orient" ne "[$inst getLocation] [$inst getOrient]"} {
    incr moved
  }
}
utl::info FLW 972 "ECO: cells added $added, resized $resized, moved $moved, removed $removed_cells, nets rerouted [dict size $rerouted]."
utl::metric_int "eco__cells_added" $added
utl::metric_int "eco__cells_resized" $resized
utl::metric_int "eco__cells_moved" $moved
utl::metric_int "eco__nets_rerouted" [dict size $rerouted]

write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(ECO_BASE_SDC) $::env(RESULTS_DIR)/6_1_fill.sdc
