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

proc snapshot_insts {} {
  set states [dict create]
  foreach inst [$::block getInsts] {
    dict set states [$inst getName] [inst_state $inst]
  }
  return $states
}

proc snapshot_nets {} {
  set pins [dict create]
  foreach net [$::block getNets] {
    if {![$net isSpecial]} {
      dict set pins [$net getName] [net_pins $net]
    }
  }
  return $pins
}

# Each route round works against the database as the previous round left it
set reference_insts $before_insts
set reference_nets  $before_nets

# Cells unchanged since the last round are locked, so that only new and
# resized cells move
proc legalize {} {
  set locked {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $::reference_insts $name]
        && [dict get $::reference_insts $name] eq [inst_state $inst]} {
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

# Wire-length placement of the new cells
# Legalized from one anchor, the cone's gates fell in random order over
# 100 x 95 um, and the comparator's 21-gate path ran about 60 um from gate
# to gate (run 20's base, first extraction -0.868 ns against +0.630 on the
# placement estimate). Each new cell is moved, 40 times over, to the mean
# of the nets that it is on: base cells within the spread radius of the
# branch register stay where they are and pull, new cells follow. Clock, scan enable and nets with more pins than the limit are
# left out. Fill is then cleared at each cell's place, and legalization
# moves it to the nearest free site.
set units [$block getDbUnitsPerMicron]
set spread_radius [expr {300 * $units}]
set spread_pin_limit 16
set spread_passes 40

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# Each net pulls once, towards the mean of its other pins (the clique
# model with weights 1/(pins - 1)), so that a wide enable net does not
# outweigh the two-pin nets of the comparator's path
set spread_cells [dict create]
foreach inst $created_insts {
  dict set spread_cells [$inst getName] [list {*}[inst_centre $inst] {}]
}
dict for {name state} $spread_cells {
  set inst [$block findInst $name]
  set pulls {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"
        || $net eq $clock_net || $net eq $enable_net || [llength [$net getITerms]] > $spread_pin_limit} {
      continue
    }
    set fixed_x 0.0
    set fixed_y 0.0
    set fixed_count 0
    set links {}
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      set other_name [$other_inst getName]
      if {$other_name eq $name || [string match sg13g2_antenna* [[$other_inst getMaster] getName]]} {
        continue
      }
      if {[dict exists $spread_cells $other_name]} {
        lappend links $other_name
        continue
      }
      lassign [inst_centre $other_inst] x y
      if {abs($x - $anchor_x) + abs($y - $anchor_y) > $spread_radius} {
        continue
      }
      set fixed_x [expr {$fixed_x + $x}]
      set fixed_y [expr {$fixed_y + $y}]
      incr fixed_count
    }
    if {$fixed_count + [llength $links] > 0} {
      lappend pulls [list $fixed_x $fixed_y $fixed_count $links]
    }
  }
  lassign $state x y
  dict set spread_cells $name [list $x $y $pulls]
}
for {set pass 0} {$pass < $spread_passes} {incr pass} {
  dict for {name state} $spread_cells {
    lassign $state x y pulls
    if {[llength $pulls] == 0} {
      continue
    }
    set sum_x 0.0
    set sum_y 0.0
    foreach pull $pulls {
      lassign $pull net_x net_y count links
      foreach link $links {
        lassign [dict get $spread_cells $link] link_x link_y
        set net_x [expr {$net_x + $link_x}]
        set net_y [expr {$net_y + $link_y}]
      }
      set count [expr {$count + [llength $links]}]
      set sum_x [expr {$sum_x + $net_x / $count}]
      set sum_y [expr {$sum_y + $net_y / $count}]
    }
    dict set spread_cells $name [lreplace $state 0 1 [expr {$sum_x / [llength $pulls]}] [expr {$sum_y / [llength $pulls]}]]
  }
}
set core [$block getCoreArea]
set spread_span 0
dict for {name state} $spread_cells {
  lassign $state x y
  set inst [$block findInst $name]
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  set left [expr {max([$core xMin], min([$core xMax] - $width, round($x - $width / 2.0)))}]
  set bottom [expr {max([$core yMin], min([$core yMax] - $height, round($y - $height / 2.0)))}]
  $inst setLocation $left $bottom
  $inst setPlacementStatus PLACED
  incr removed_fill [clear_fillers $left $bottom [expr {2 * $width * $height}]]
  set spread_span [expr {max($spread_span, abs($left - $anchor_x) + abs($bottom - $anchor_y))}]
}
utl::info FLW 992 "ECO: [dict size $spread_cells] new cells placed by wire length, up to\
  [format %.1f [expr {$spread_span / double($units)}]] um from $anchor_name."

global_connect
legalize

# Repeaters
# Boundary signals from far registers (the configuration bus comes from the
# input port at the west end) reach the new gates through a chain of
# buffers, one every 500 um at most, on a straight line from the driver.
# A near signal whose net would exceed the fanout limit gets one buffer at
# its driver for the new loads, because repair may not rebuffer a base net.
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
  if {$gap >= 1.2 * $repeater_step} {
    set count [expr {($gap + $repeater_step - 1) / $repeater_step}]
  } elseif {[load_count $net] > $fanout_limit} {
    set count 1
  } else {
    continue
  }
  set pins {}
  foreach load $loads {
    lassign $load load_inst load_pin
    lappend pins {*}[get_pins -of_objects [get_cells $load_inst] -filter "name == $load_pin"]
  }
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
utl::info FLW 974 "ECO: $repeaters repeaters on boundary signals, $removed_fill filler cells removed in all."
legalize

# ----------------------------------------------------------------------------
# Repair before routing
# ----------------------------------------------------------------------------

# Sign-off scales every extracted capacitance by 1.12 at the slow corner and
# 0.88 at the fast one (the C_UNIT of its SPEF files). The estimates and the
# extraction below use the same scale.
set cap_scale {slow 1.12 fast 0.88}

proc scaled_layer_rc {file corner factor} {
  set in [open $file r]
  set lines [split [read $in] \n]
  close $in
  set count 0
  foreach line $lines {
    if {[regexp {^\s*set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)\s*$} \
           $line -> layer res cap]} {
      set_layer_rc -corner $corner -layer $layer -resistance $res -capacitance [expr {$cap * $factor}]
      incr count
    } elseif {[regexp {^\s*set_wire_rc\s+(-signal|-clock)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)\s*$} \
                 $line -> kind res cap]} {
      set_wire_rc -corner $corner $kind -resistance $res -capacitance [expr {$cap * $factor}]
      incr count
    } elseif {[regexp {^\s*set_(layer|wire)_rc.*-capacitance} $line]} {
      utl::error FLW 982 "ECO: unread capacitance line in $file: $line"
    }
  }
  if {$count == 0} {
    utl::error FLW 983 "ECO: no layer capacitance read from $file."
  }
  utl::info FLW 984 "ECO: corner $corner, $count wire RC values scaled by $factor."
}

# Every base cell and net is dont_touch during repair, so that repair
# changes only the change's own cells and the nets that the change made
set held_objects {}
# Base cells on a net of the change stay free, because repair_design must
# be able to buffer in front of them (a scan input that a new flop drives).
proc on_new_net {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && ![dict exists $::before_nets [$net getName]]} {
      return 1
    }
  }
  return 0
}

# In the timing round after routing, base nets that reach a new cell stay
# free too, since repair_timing connects clones to them (ODB-0373 on
# u_solver/tp_1[12] in the trial on run 18), and so they do in the timing
# repair before routing. During repair_design they stay held, or it buffers
# them in front of held loads (RSZ-3006 on cfg_addr[0]).
proc on_new_inst {net} {
  foreach iterm [$net getITerms] {
    if {![dict exists $::before_insts [[$iterm getInst] getName]]} {
      return 1
    }
  }
  return 0
}

proc hold_base {{free_boundary_nets 0}} {
  foreach inst [$::block getInsts] {
    if {[dict exists $::before_insts [$inst getName]] && ![$inst isDoNotTouch] && ![on_new_net $inst]} {
      $inst setDoNotTouch 1
      lappend ::held_objects $inst
    }
  }
  foreach net [$::block getNets] {
    if {![$net isSpecial] && [dict exists $::before_nets [$net getName]] && ![$net isDoNotTouch]
        && !($free_boundary_nets && [on_new_inst $net])} {
      $net setDoNotTouch 1
      lappend ::held_objects $net
    }
  }
}

proc release_base {} {
  foreach object $::held_objects {
    $object setDoNotTouch 0
  }
  set ::held_objects {}
}

# Room for the cells that repair added or resized
proc make_room {states} {
  set removed 0
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    set master [$inst getMaster]
    if {[is_physical $master]} {
      continue
    }
    if {![dict exists $states $name] || [lindex [dict get $states $name] 0] ne [$master getName]} {
      lassign [$inst getLocation] x y
      incr removed [clear_fillers $x $y [expr {2 * [$master getWidth] * [$master getHeight]}]]
    }
  }
  return $removed
}

# Endpoints of the change: every input but the clock of the changed
# registers, and the scan input of the flop after the new ones. They are
# kept by name, because repair may swap the masters of the new flops.
set change_endpoints {}
foreach entry $targets {
  set inst [lindex $entry 0]
  foreach iterm [$inst getITerms] {
    set pin_name [[$iterm getMTerm] getName]
    if {[$iterm isInputSignal] && $pin_name ne "CLK" && [$iterm getNet] ne "NULL"} {
      lappend change_endpoints "[$inst getName]/$pin_name"
    }
  }
}
lappend change_endpoints "[$next getName]/[[$next_pin getMTerm] getName]"

proc change_pins {} {
  set pins {}
  foreach name $::change_endpoints {
    set pin [sta::find_pin $name]
    if {$pin eq "" || $pin eq "NULL"} {
      utl::error FLW 978 "ECO: endpoint $name of the change not found."
    }
    lappend pins $pin
  }
  return $pins
}

proc change_slack {kind} {
  set worst ""
  foreach pin [change_pins] {
    set slack [get_property $pin slack_$kind]
    if {[string is double -strict $slack] && abs($slack) < 1e6 && ($worst eq "" || $slack < $worst)} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    utl::error FLW 986 "ECO: no constrained endpoint of the change."
  }
  return $worst
}

proc report_change {stage} {
  set setup [change_slack max]
  set hold  [change_slack min]
  utl::info FLW 970 "ECO: $stage, change's worst setup slack [format %.3f $setup] ns, hold [format %.3f $hold] ns;\
    design's setup [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ns,\
    hold [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ns."
  report_checks -path_delay max -to [change_pins] -fields {slew cap fanout} -digits 3
  report_checks -path_delay min -to [change_pins] -digits 3
  return [list $setup $hold]
}

# Setup guard on the change's own registers. The placement estimate read
# the change 1.33 ns better than its first extraction on run 18's base
# (+0.251 against -1.084 ns), and a net that repair has changed has no
# extracted parasitics until the next extraction (EST-0026), so repair aims
# past zero on these registers alone: their clock pins get the clock's setup
# uncertainty plus the guard while repair runs, and lose it afterwards. A
# global margin would also set repair on thousands of base endpoints that
# it may not touch.
set base_setup_uncertainty ""
set sdc_in [open $::env(ECO_BASE_SDC)]
foreach line [split [read $sdc_in] "\n"] {
  regexp {^set_clock_uncertainty -setup ([0-9.]+) \{?clk_core\}?$} $line -> base_setup_uncertainty
}
close $sdc_in
if {![string is double -strict $base_setup_uncertainty]} {
  utl::error FLW 988 "ECO: no setup uncertainty of clk_core in $::env(ECO_BASE_SDC)."
}

proc guard_pins {} {
  set pins {}
  foreach entry $::targets {
    set name "[[lindex $entry 0] getName]/CLK"
    set pin [sta::find_pin $name]
    if {$pin eq "" || $pin eq "NULL"} {
      utl::error FLW 989 "ECO: clock pin $name of the change not found."
    }
    lappend pins $pin
  }
  return $pins
}

proc guard_change {guard} {
  set_clock_uncertainty -setup [expr {$::base_setup_uncertainty + $guard}] [guard_pins]
  utl::info FLW 990 "ECO: setup guard of $guard ns on [llength [guard_pins]] registers of the change."
}

proc unguard_change {} {
  unset_clock_uncertainty -setup [guard_pins]
}

set_dont_use $::env(DONT_USE_CELLS)
dict for {corner factor} $cap_scale {
  scaled_layer_rc $::env(PLATFORM_DIR)/setRC.tcl $corner $factor
}
estimate_parasitics -placement
report_change "placement estimate before repair"

# The margins stand for the difference between the placement estimate and
# the routed wires of the new nets
set placed_setup_margin 0.2
set placed_hold_margin  0.05
set placed_setup_guard  1.0
set repair_start [snapshot_insts]
hold_base
repair_design_helper
# repair_timing connects clones and rebuffered loads to the base nets that
# reach a new cell (ODB-0373 on u_solver/c0_1[3] with the guard on run 20's
# base), so those nets are free from here on
release_base
hold_base 1
guard_change $placed_setup_guard
repair_timing -setup -setup_margin $placed_setup_margin -repair_tns 100
unguard_change
repair_timing -hold -setup_margin 0 -hold_margin $placed_hold_margin
release_base
report_change "placement estimate after repair"
utl::info FLW 979 "ECO: [make_room $repair_start] filler cells removed for repair."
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
    if {![dict exists $::reference_insts $name] || [dict get $::reference_insts $name] ne [inst_state $inst]} {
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
    if {![dict exists $::reference_nets $name] || [dict get $::reference_nets $name] ne [net_pins $net]} {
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

# repair_antennas legalizes the whole design after it has placed its diodes,
# and shifts any placed cell that a diode overlaps. A shifted cell of a net
# that is not routed again is left with open wires (FLW-0975 in an earlier
# trial, after remove_fillers had cleared the rows). Every cell is locked for
# it, so that only the diodes are placed.
proc repair_antennas_locked {} {
  set states [snapshot_insts]
  set locked {}
  foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set violations [repair_antennas]
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set moved {}
  dict for {name state} $states {
    set inst [$::block findInst $name]
    if {$inst ne "NULL" && [inst_state $inst] ne $state} {
      lappend moved $name
    }
  }
  if {[llength $moved] > 0} {
    utl::error FLW 977 "ECO: antenna repair moved [llength $moved] cells: [lrange $moved 0 9]"
  }
  return $violations
}

# Antenna repair removes the wires of some nets that were not routed (21 in
# the trial on run 18, with 9 antenna violations), and without guides the
# router leaves them open. They get their saved guides back and are routed.
proc regain_guides {kept} {
  set regained {}
  foreach {net saved} $kept {
    if {[$net getWire] eq "NULL" && [llength [$net getGuides]] == 0} {
      restore_guides $net $saved
      dict set ::rerouted [$net getName] 1
      lappend regained [$net getName]
    }
  }
  if {[llength $regained] > 0} {
    utl::warn FLW 987 "ECO: [llength $regained] nets lost their wires and are routed on their saved guides: [lrange $regained 0 19]"
  }
  return [llength $regained]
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
  if {[repair_antennas_locked]} {
    regain_guides $kept_guides
    route_keeping_wires $arguments
  }
  if {[regain_guides $kept_guides] > 0} {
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

# ----------------------------------------------------------------------------
# Timing on extracted parasitics
# ----------------------------------------------------------------------------

# extract_parasitics rewrites the wires that it reads and drops their
# min-area patches, so the routed database is written and extracted in a
# session of its own, and this session reads only the SPEF
proc scaled_spef {nominal corner factor} {
  set in [open $nominal r]
  set text [read $in]
  close $in
  if {[regsub {\*C_UNIT 1 PF\n} $text "*C_UNIT $factor PF\n" text] != 1} {
    utl::error FLW 981 "ECO: $nominal has no '*C_UNIT 1 PF' line to scale."
  }
  set name [file rootname $nominal]_$corner.spef
  set out [open $name w]
  puts -nonewline $out $text
  close $out
  return $name
}

proc extract {database} {
  write_db $database
  set spef_file [file rootname $database].spef
  file delete -force $spef_file
  set script_file $::env(OBJECTS_DIR)/[file rootname [file tail $database]]_extract.tcl
  set script [open $script_file w]
  puts $script "source $::env(SCRIPTS_DIR)/util.tcl"
  puts $script "source $::env(SCRIPTS_DIR)/read_liberty.tcl"
  puts $script "read_db $database"
  puts $script "source $::env(PLATFORM_DIR)/setRC.tcl"
  puts $script "define_process_corner -ext_model_index 0 X"
  puts $script "extract_parasitics -ext_model_file $::env(RCX_RULES)"
  puts $script "write_spef $spef_file"
  close $script
  exec [info nameofexecutable] -exit -no_init -no_splash -threads $::env(NUM_CORES) $script_file >@ stdout 2>@ stderr
  if {![file exists $spef_file]} {
    utl::error FLW 985 "ECO: extraction of $database wrote no $spef_file."
  }
  dict for {corner factor} $::cap_scale {
    read_spef -corner $corner [scaled_spef $spef_file $corner $factor]
  }
}

extract $::env(RESULTS_DIR)/6_0_eco_route.odb
lassign [report_change "route round 1, extracted"] setup_slack hold_slack
report_checks -path_delay max -format end -group_path_count 10
report_checks -path_delay min -format end -group_path_count 10

# Further rounds run only where the change's own endpoints miss, on the
# extracted parasitics, with a smaller guard for the nets that repair
# changes and that keep no extracted parasitics until the next round
set route_round  1
set max_rounds   3
set routed_setup_guard 0.4
while {($setup_slack < 0 || $hold_slack < 0) && $route_round < $max_rounds} {
  incr route_round
  set reference_insts [snapshot_insts]
  set reference_nets  [snapshot_nets]
  global_route -start_incremental
  hold_base 1
  guard_change $routed_setup_guard
  repair_timing -setup -setup_margin 0.05 -repair_tns 100
  unguard_change
  repair_timing -hold -setup_margin 0 -hold_margin 0.02
  release_base
  utl::info FLW 979 "ECO: [make_room $reference_insts] filler cells removed for repair."
  legalize
  global_route -end_incremental
  route_changed $route_round
  extract $::env(RESULTS_DIR)/6_0_eco_route_$route_round.odb
  lassign [report_change "route round $route_round, extracted"] setup_slack hold_slack
  report_checks -path_delay max -format end -group_path_count 10
  report_checks -path_delay min -format end -group_path_count 10
}
if {$setup_slack < 0 || $hold_slack < 0} {
  utl::warn FLW 991 "ECO: the change still misses after $route_round route rounds\
    (setup [format %.3f $setup_slack] ns, hold [format %.3f $hold_slack] ns)."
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
set diodes 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  if {[is_physical $master]} {
    if {![dict exists $before_insts $name] && [string match sg13g2_antenna* [$master getName]]} {
      incr diodes
    }
    continue
  }
  if {![dict exists $before_insts $name]} {
    incr added
    continue
  }
  lassign [dict get $before_insts $name] master_name x y orient
  if {$master_name ne [$master getName]} {
    incr resized
  } elseif {"$x $y $orient" ne "[$inst getLocation] [$inst getOrient]"} {
    incr moved
  }
}
utl::info FLW 972 "ECO: cells added $added, resized $resized, moved $moved, removed $removed_cells,\
  antenna diodes added $diodes, nets rerouted [dict size $rerouted]."
utl::metric_int "eco__cells_added" $added
utl::metric_int "eco__cells_resized" $resized
utl::metric_int "eco__cells_moved" $moved
utl::metric_int "eco__nets_rerouted" [dict size $rerouted]

write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(ECO_BASE_SDC) $::env(RESULTS_DIR)/6_1_fill.sdc
