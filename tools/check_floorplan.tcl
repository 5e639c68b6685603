# ============================================================================
# check_floorplan.tcl: placed design against floorplan and scan targets
# ============================================================================

set database $::env(CHECK_DATABASE)
set settings $::env(CHECK_SETTINGS)
set reports  $::env(CHECK_REPORTS)
file mkdir $reports

# A global placement is not legal yet, so its cells are held only to being
# placed. Macros are judged on every database.
set legal_cells [expr {[info exists ::env(CHECK_LEGAL)] ? $::env(CHECK_LEGAL) : 1}]
set judge_utilization [expr {[info exists ::env(CHECK_UTILIZATION)] ? $::env(CHECK_UTILIZATION) : 1}]

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

set utilization_target  52.0
set utilization_margin  1.0
set die_area_low        3600000
set die_area_high       3700000
set aspect_low          4.5
set aspect_high         5.5
set sram_master         RM_IHPSG13_1P_256x64_c2_bm_bist
set south_orientation   MX
set north_orientation   R0
set south_count         5
set north_count         4
set min_routing_layer   Metal2
set max_routing_layer   Metal5
set pin_layers          {Metal3 Metal5}
set supply_pin_layer    TopMetal1
set chip_layer          TopMetal2
set west_ports          {clk_core rst_core_n rst_fmt_n in_valid in_ready in_data
                         test_mode scan_en scan_in scan_out}
set east_ports          {clk_fmt out_valid out_ready out_data}
set scan_enable_port    scan_en
set scan_chain_count    8

# Units west to east, by the x of each unit's cell centroid
set unit_order          {u_coherency u_deorient u_solver u_result_fifo}

# ----------------------------------------------------------------------------
# Reporting
# ----------------------------------------------------------------------------

set passed  0
set failed  0
set skipped 0

proc result {name ok detail} {
  global passed failed
  if {$ok} {
    incr passed
    puts [format "PASS  %-12s %s" $name $detail]
  } else {
    incr failed
    puts [format "FAIL  %-12s %s" $name $detail]
  }
}

# A check that stops on an error fails with the error as its detail
proc check {name body} {
  if {[catch {uplevel #0 $body} outcome]} {
    result $name 0 "could not run: [lindex [split $outcome \n] 0]"
    return
  }
  lassign $outcome ok detail
  if {$ok eq "skip"} {
    global skipped
    incr skipped
    puts [format "SKIP  %-12s %s" $name $detail]
    return
  }
  result $name $ok $detail
}

proc finish {} {
  global passed failed skipped
  if {$skipped > 0} {
    puts "$passed passed, $failed failed, $skipped skipped"
  } else {
    puts "$passed passed, $failed failed"
  }
  exit [expr {$failed > 0 ? 1 : 0}]
}

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc box {object} {
  return [list [$object xMin] [$object yMin] [$object xMax] [$object yMax]]
}

proc overlap {first second} {
  lassign $first  ax0 ay0 ax1 ay1
  lassign $second bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

# ----------------------------------------------------------------------------
# Flow settings and design
# ----------------------------------------------------------------------------

# The flow's variable dump has lines that are not valid Tcl, so it is read
# line by line and each needed setting is checked for afterwards.
set needed {MIN_ROUTING_LAYER MAX_ROUTING_LAYER SDC_FILE LOG_DIR CORNERS PLATFORM_DIR
            SLOW_LIB_FILES FAST_LIB_FILES}
check settings {
  foreach name $needed {
    unset -nocomplain ::env($name)
  }
  set handle [open $settings]
  while {[gets $handle line] >= 0} {
    catch {eval $line}
  }
  close $handle
  set missing {}
  foreach name $needed {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      lappend missing $name
    }
  }
  list [expr {$missing eq ""}] \
    [expr {$missing eq "" ? "[llength $needed] flow settings read from [file tail $settings]" : "missing $missing"}]
}
if {$failed > 0} {
  finish
}

check load {
  define_corners {*}$::env(CORNERS)
  foreach corner $::env(CORNERS) {
    foreach library $::env([string toupper $corner]_LIB_FILES) {
      read_liberty -corner $corner $library
    }
  }
  read_db $database
  set block [ord::get_db_block]
  set tech  [[ord::get_db] getTech]
  list 1 "[file tail $database], [llength [$block getInsts]] instances"
}
if {$failed > 0} {
  finish
}

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set die   [$block getDieArea]

set macros {}
set cells  {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The flow's SDC is read afresh. Any object that a get_* command does not
# find is a constraint that matches nothing.
check sdc {
  set sdc_log $reports/sdc_read.log
  set read_error [catch {tee -file $sdc_log -quiet "read_sdc $::env(SDC_FILE)"} message]
  set handle [open $sdc_log]
  set unmatched [regexp -all -line {^\[WARNING STA-\d+\].*not found} [read $handle]]
  close $handle
  list [expr {!$read_error && $unmatched == 0}] \
    [expr {$read_error ? "read_sdc stopped: $message" : "[file tail $::env(SDC_FILE)] read, $unmatched unmatched objects"}]
}

# The flow's own logs must show no unmatched object either
check flow-logs {
  set logs [lsort [glob -nocomplain $::env(LOG_DIR)/*.log]]
  set lines {}
  foreach log $logs {
    set handle [open $log]
    foreach line [split [read $handle] \n] {
      if {[regexp {\[WARNING STA-\d+\].*not found} $line]} {
        lappend lines "[file tail $log]: $line"
      }
    }
    close $handle
  }
  set detail "[llength $logs] logs, [llength $lines] unmatched objects"
  if {[llength $lines] > 0} {
    append detail ", first: [lindex $lines 0]"
  }
  list [expr {[llength $logs] > 0 && [llength $lines] == 0}] $detail
}

# Scan data inputs stay open until the chains are stitched. check_setup
# lists them as unconstrained endpoints, so they are counted apart.
check constrained {
  set setup_log $reports/check_setup.log
  tee -file $setup_log -quiet {check_setup -verbose -unconstrained_endpoints -no_clock \
    -multiple_clock -loops -generated_clocks -no_input_delay -no_output_delay}
  set handle [open $setup_log]
  set lines [split [read $handle] \n]
  close $handle
  set faults {}
  set open_inputs 0
  set heading ""
  foreach line $lines {
    if {[regexp {^Warning: (.*)$} $line -> heading]} {
      continue
    }
    if {![regexp {^\s+(\S+)$} $line -> object]} {
      continue
    }
    if {[string match "*unconstrained endpoints*" $heading]} {
      set pin [get_pins -quiet [string map {[ \\[ ] \\]} $object]]
      if {$pin ne "" && [get_nets -quiet -of_objects $pin] in {"" NULL}} {
        incr open_inputs
        continue
      }
    }
    lappend faults "$object ($heading)"
  }
  set detail "check_setup clean apart from $open_inputs open scan data inputs"
  if {$faults ne ""} {
    set detail "[llength $faults] faults, first: [lindex $faults 0]"
  }
  list [expr {$faults eq ""}] $detail
}

# ----------------------------------------------------------------------------
# Outline and utilization
# ----------------------------------------------------------------------------

check outline {
  set width  [microns [$die dx]]
  set height [microns [$die dy]]
  set aspect [expr {$width / $height}]
  list [expr {$aspect >= $aspect_low && $aspect <= $aspect_high}] \
    [format "die %.2f x %.2f um, aspect %.2f:1 (%.1f to %.1f)" $width $height $aspect $aspect_low $aspect_high]
}

# The die area that 52 % utilization gives with the clock-gated design's
# placed area, judged on every database, the global placement's included
check die-area {
  set area [expr {[microns [$die dx]] * [microns [$die dy]]}]
  list [expr {$area >= $die_area_low && $area <= $die_area_high}] \
    [format "%.0f um2 (%.0f to %.0f)" $area $die_area_low $die_area_high]
}

# Utilization is the area of every placed standard cell and macro over the
# core area, fill and decap cells aside.
check utilization {
  set cell_area 0.0
  foreach inst $cells {
    set master [$inst getMaster]
    if {[regexp {fill|decap} [$master getName]]} {
      continue
    }
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  set macro_area 0.0
  foreach inst $macros {
    set master [$inst getMaster]
    set macro_area [expr {$macro_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
  set percent [expr {100.0 * ($cell_area + $macro_area) / $core_area}]

  # The target holds at placement. A global placement lacks the repair
  # buffers, and later databases carry the tree and hold buffers, so their
  # figure is reported without a verdict.
  if {!$judge_utilization} {
    list skip [format "%.1f %% (cells %.0f um2, macros %.0f um2); the target applies at placement" \
      $percent $cell_area $macro_area]
  } else {
    list [expr {abs($percent - $utilization_target) <= $utilization_margin}] \
      [format "%.1f %% (cells %.0f um2, macros %.0f um2, core %.0f um2; target %.0f +- %.0f %%)" \
        $percent $cell_area $macro_area $core_area $utilization_target $utilization_margin]
  }
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

check macro-rows {
  set south {}
  set north {}
  set stray {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] ne $sram_master} {
      lappend stray [$inst getName]
      continue
    }
    set box [$inst getBBox]
    set orientation [$inst getOrient]
    if {[$box yMin] == [$core yMin] && $orientation eq $south_orientation} {
      lappend south $inst
    } elseif {[$box yMax] == [$core yMax] && $orientation eq $north_orientation} {
      lappend north $inst
    } else {
      lappend stray "[$inst getName] ($orientation)"
    }
  }
  set ok [expr {[llength $south] == $south_count && [llength $north] == $north_count && $stray eq ""}]
  set detail "[llength $south] $south_orientation flush south, [llength $north] $north_orientation flush north"
  if {$stray ne ""} {
    append detail ", out of row: [join $stray {, }]"
  }
  list $ok $detail
}

check macro-legal {
  set grid [$tech getManufacturingGrid]
  set faults {}
  foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if {![$inst isFixed]} {
      lappend faults "$name not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid != 0 || $y % $grid != 0} {
      lappend faults "$name off the manufacturing grid"
    }
  }
  foreach first $macros {
    foreach second $macros {
      if {[$first getId] < [$second getId] && [overlap [box [$first getBBox]] [box [$second getBBox]]]} {
        lappend faults "[$first getName] overlaps [$second getName]"
      }
    }
  }
  list [expr {$faults eq ""}] \
    [expr {$faults eq "" ? "[llength $macros] macros fixed, inside the core, on the grid, apart" : [join [lrange $faults 0 4] "; "]}]
}

# Along each row, space beside a macro that is narrower than a macro must be
# closed by its halo or a placement blockage, and hold no standard cell.
check keep-outs {
  set blockages {}
  foreach blockage [$block getBlockages] {
    lappend blockages [$blockage getBBox]
  }
  set faults {}
  set gaps 0
  foreach inst $macros {
    set box  [$inst getBBox]
    set halo [$inst getHalo]
    set width [$box getDX]
    set west_space [$core xMin]
    set east_space [$core xMax]
    foreach other $macros {
      set other_box [$other getBBox]
      if {$other eq $inst || [$other_box yMin] >= [$box yMax] || [$other_box yMax] <= [$box yMin]} {
        continue
      }
      if {[$other_box xMax] <= [$box xMin] && [$other_box xMax] > $west_space} {
        set west_space [$other_box xMax]
      }
      if {[$other_box xMin] >= [$box xMax] && [$other_box xMin] < $east_space} {
        set east_space [$other_box xMin]
      }
    }
    foreach {side left right} [list west $west_space [$box xMin] east [$box xMax] $east_space] {
      if {$right - $left <= 0 || $right - $left >= $width} {
        continue
      }
      incr gaps
      set covered [expr {$halo ne "NULL" &&
        (($side eq "west" && [$halo xMin] >= $right - $left) ||
         ($side eq "east" && [$halo xMax] >= $right - $left))}]
      foreach blockage $blockages {
        if {[$blockage xMin] <= $left && [$blockage xMax] >= $right &&
            [$blockage yMin] <= [$box yMin] && [$blockage yMax] >= [$box yMax]} {
          set covered 1
        }
      }
      if {!$covered} {
        lappend faults "[$inst getName] $side gap open"
      }
      set gap [list $left [$box yMin] $right [$box yMax]]
      foreach cell $cells {
        if {[$cell isPlaced] && [overlap [box [$cell getBBox]] $gap]} {
          lappend faults "[$cell getName] in the $side gap of [$inst getName]"
          break
        }
      }
    }
  }
  list [expr {$faults eq "" && $gaps > 0}] \
    [expr {$faults eq "" ? "$gaps macro gaps closed and empty" : [join [lrange $faults 0 4] "; "]}]
}

# Every cell, fillers included, keeps the well clearance from a macro's east
# and west edges, where the macro's n-buried layer meets the rows
set well_clearance 5.0

check clearance {
  set faults {}
  set reach [expr {round($well_clearance * [$block getDbUnitsPerMicron])}]
  foreach inst $macros {
    set box [$inst getBBox]
    foreach {side left right} [list west [expr {[$box xMin] - $reach}] [$box xMin] \
                                    east [$box xMax] [expr {[$box xMax] + $reach}]] {
      set zone [list $left [$box yMin] $right [$box yMax]]
      foreach cell $cells {
        if {[$cell isPlaced] && [overlap [box [$cell getBBox]] $zone]} {
          lappend faults "[$cell getName] within $well_clearance um $side of [$inst getName]"
          break
        }
      }
    }
  }
  list [expr {$faults eq ""}] \
    [expr {$faults eq "" ? "no cell within $well_clearance um of a macro's east or west edge" : [join [lrange $faults 0 2] "; "]}]
}

# ----------------------------------------------------------------------------
# Placement and units
# ----------------------------------------------------------------------------

check placement {
  set unplaced 0
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
      incr unplaced
    }
  }
  if {!$legal_cells} {
    list [expr {$unplaced == 0}] "$unplaced unplaced, global placement, legality of cells not judged"
  } else {
    set placement_log $reports/check_placement.log
    set stopped [catch {tee -file $placement_log -quiet {check_placement -verbose}} violations]
    set illegal [expr {$stopped || ([string is integer -strict $violations] && $violations > 0)}]
    list [expr {$unplaced == 0 && !$illegal}] \
      [expr {$illegal ? "check_placement: [lindex [split $violations \n] 0]" : "$unplaced unplaced, check_placement clean"}]
  }
}

proc unit_centroid {unit} {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match "$unit/*" [$inst getName]] && ![[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
      set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
      incr count
    }
  }
  if {$count == 0} {
    error "no cells of $unit"
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

check unit-order {
  set positions {}
  foreach unit $unit_order {
    lappend positions [lindex [unit_centroid $unit] 0]
  }
  set ordered [expr {$positions eq [lsort -real $positions]}]
  set detail {}
  foreach unit $unit_order position $positions {
    lappend detail [format "%s %.0f" $unit [microns $position]]
  }
  list $ordered "west to east: [join $detail {, }] um"
}

# Each window slice must sit at its own macro's pin edge
check slices {
  set faults {}
  foreach inst $macros {
    set slice [lindex [split [$inst getName] /] 0]
    lassign [unit_centroid $slice] x y
    set box [$inst getBBox]
    set pin_edge [expr {[$inst getOrient] eq $south_orientation ? [$box yMax] : [$box yMin]}]
    if {$x < [$box xMin] || $x > [$box xMax] || abs($y - $pin_edge) > [$box getDY]} {
      lappend faults [format "%s at %.0f, %.0f um" $slice [microns $x] [microns $y]]
    }
  }
  list [expr {$faults eq "" && [llength $macros] > 0}] \
    [expr {$faults eq "" ? "[llength $macros] slices beside their macros' pin edges" : [join $faults "; "]}]
}

# ----------------------------------------------------------------------------
# Pins and layers
# ----------------------------------------------------------------------------

proc port_side {port_name} {
  global west_ports east_ports
  regsub {\[\d+\]$} $port_name {} bus
  if {$bus in $west_ports} {
    return west
  }
  if {$bus in $east_ports} {
    return east
  }
  return none
}

check pins {
  set faults {}
  set counts [dict create west 0 east 0]
  set channel_bottom [$core yMin]
  set channel_top    [$core yMax]
  foreach inst $macros {
    set box [$inst getBBox]
    if {[$box yMin] == [$core yMin] && [$box yMax] > $channel_bottom} {
      set channel_bottom [$box yMax]
    }
    if {[$box yMax] == [$core yMax] && [$box yMin] < $channel_top} {
      set channel_top [$box yMin]
    }
  }
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set side [port_side $name]
    set pins [$bterm getBPins]
    if {$pins eq ""} {
      lappend faults "$name has no pin"
      continue
    }
    foreach pin $pins {
      if {[$pin getPlacementStatus] ni {PLACED FIRM LOCKED FIXED COVER}} {
        lappend faults "$name not placed"
      }
      foreach shape [$pin getBoxes] {
        set layer [[$shape getTechLayer] getName]
        set at_west [expr {[$shape xMin] == [$die xMin]}]
        set at_east [expr {[$shape xMax] == [$die xMax]}]
        if {$side eq "none"} {
          lappend faults "$name belongs to no edge"
        } elseif {!($side eq "west" ? $at_west : $at_east)} {
          lappend faults "$name not on the $side edge"
        }
        if {[$shape yMin] < $channel_bottom || [$shape yMax] > $channel_top} {
          lappend faults "$name outside the channel"
        }
        if {$layer ni $pin_layers} {
          lappend faults "$name on $layer"
        }
      }
    }
    if {$side ne "none"} {
      dict incr counts $side
    }
  }
  list [expr {$faults eq ""}] \
    [expr {$faults eq "" ? "[dict get $counts west] west, [dict get $counts east] east, none north or south, all in the channel on [join $pin_layers /]" : [join [lrange $faults 0 4] "; "]}]
}

check layers {
  set faults {}
  if {$::env(MIN_ROUTING_LAYER) ne $min_routing_layer || $::env(MAX_ROUTING_LAYER) ne $max_routing_layer} {
    lappend faults "flow routes signals on $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER)"
  }
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        if {[$shape isVia]} {
          continue
        }
        if {[[$shape getTechLayer] getName] eq $chip_layer} {
          lappend faults "[$net getName] has a shape on $chip_layer"
          break
        }
      }
    }
  }
  list [expr {$faults eq ""}] \
    [expr {$faults eq "" ? "signals $min_routing_layer to $max_routing_layer, nothing on $chip_layer" : [join [lrange $faults 0 4] "; "]}]
}

# ----------------------------------------------------------------------------
# Supply
# ----------------------------------------------------------------------------

check supply {
  set faults {}
  set supply_nets [dict create POWER [$block findNet VDD] GROUND [$block findNet VSS]]
  foreach {type net} $supply_nets {
    if {$net eq "NULL"} {
      lappend faults "no $type net"
    }
  }
  set open_pins 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      if {[$iterm getNet] ne [dict get $supply_nets $type]} {
        incr open_pins
        if {$open_pins <= 3} {
          lappend faults "[$inst getName]/[[$iterm getMTerm] getName] not on [[dict get $supply_nets $type] getName]"
        }
      }
    }
  }
  foreach {type net} $supply_nets {
    set layers {}
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        if {![$shape isVia]} {
          lappend layers [[$shape getTechLayer] getName]
        }
      }
    }
    set layers [lsort -unique $layers]
    foreach layer {Metal1 Metal5 TopMetal1} {
      if {$layer ni $layers} {
        lappend faults "[$net getName] has no grid on $layer"
      }
    }
    set pin_layers {}
    foreach bterm [$net getBTerms] {
      foreach pin [$bterm getBPins] {
        foreach shape [$pin getBoxes] {
          lappend pin_layers [[$shape getTechLayer] getName]
        }
      }
    }
    if {[lsort -unique $pin_layers] ne [list $supply_pin_layer]} {
      lappend faults "[$net getName] pins on [lsort -unique $pin_layers]"
    }
    # Cells off their rows reach no rail yet, so a global placement has its
    # grid checked alone
    set grid_options [expr {$legal_cells ? "" : "-floorplanning"}]
    set grid_log $reports/check_power_grid_[$net getName].log
    if {[catch {tee -file $grid_log -quiet "check_power_grid -net [$net getName] $grid_options"} message]} {
      set handle [open $grid_log]
      set errors [regexp -all -inline -line {^\[(?:ERROR|WARNING) PSM-\d+\].*$} [read $handle]]
      close $handle
      lappend faults "check_power_grid [$net getName]: [expr {$errors eq "" ? $message : [lindex $errors end]}]"
    }
  }
  if {$open_pins > 3} {
    lappend faults "[expr {$open_pins - 3}] more supply pins open"
  }
  list [expr {$faults eq ""}] \
    [expr {$faults eq "" ? "every supply pin on VDD or VSS, grid on Metal1/Metal5/TopMetal1, pins on $supply_pin_layer, [string trim "check_power_grid $grid_options"] clean" : [join $faults "; "]}]
}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# A net is traced back through buffers to the pin or port that drives it
proc net_source {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set lib_cell [lindex [get_lib_cells -quiet */[[[$driver getInst] getMaster] getName]] 0]
    if {$lib_cell eq "" || ![get_property $lib_cell is_buffer]} {
      return [[$driver getInst] getName]/[[$driver getMTerm] getName]
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}

check scan-flops {
  set plain {}
  set scan 0
  set enable_faults 0
  set enable_sources [dict create]
  foreach register [all_registers -edge_triggered] {
    set inst [sta::sta_to_db_inst $register]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set enable [$inst findITerm SCE]
    if {$enable eq "NULL"} {
      lappend plain [$inst getName]
      continue
    }
    incr scan
    set net [$enable getNet]
    if {![dict exists $enable_sources $net]} {
      dict set enable_sources $net [net_source $net]
    }
    if {[dict get $enable_sources $net] ne $scan_enable_port} {
      incr enable_faults
    }
  }
  set gates 0
  foreach gate [get_cells -hier * -filter "is_clock_gate == 1"] {
    set inst [sta::sta_to_db_inst $gate]
    incr gates
    if {[net_source [[$inst findITerm SCE] getNet]] ne $scan_enable_port} {
      incr enable_faults
    }
  }
  set detail "$scan scan flops, [llength $plain] plain flops, $gates clock gates, $enable_faults enables not on $scan_enable_port"
  if {$plain ne ""} {
    append detail ", first plain: [lindex $plain 0]"
  }
  list [expr {$scan > 0 && $plain eq "" && $enable_faults == 0}] $detail
}

# Each chain is traced from its scan_in pin through repair buffers, flop by
# flop, to its scan_out pin. Every step must reach exactly one scan input.
proc scan_successors {net} {
  set found {}
  set pending [list $net]
  while {$pending ne ""} {
    set pending [lassign $pending current]
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin  [[$iterm getMTerm] getName]
      if {$pin eq "SCD"} {
        lappend found [list flop $inst]
        continue
      }
      set lib_cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
      if {$lib_cell ne "" && [get_property $lib_cell is_buffer]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

check scan-chains {
  set stitched 0
  for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    if {$net ne "NULL" && [scan_successors $net] ne ""} {
      incr stitched
    }
  }
  set faults {}
  if {$stitched == 0} {
    lappend faults "no scan_in bit reaches a scan flop"
  }
  set seen [dict create]
  set lengths {}
  set core_width [expr {[$core xMax] - [$core xMin]}]
  set west_limit [expr {[$core xMin] + $core_width / 10}]
  for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set expected_clock [expr {$chain == $scan_chain_count - 1 ? "clk_fmt" : "clk_core"}]
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set flops {}
    set end ""
    while {1} {
      set next [scan_successors $net]
      if {[llength $next] != 1} {
        lappend faults "chain $chain: [llength $next] scan inputs after flop [llength $flops]"
        break
      }
      lassign [lindex $next 0] kind object
      if {$kind eq "port"} {
        set end $object
        break
      }
      if {[dict exists $seen $object]} {
        lappend faults "chain $chain: [$object getName] met twice"
        break
      }
      dict set seen $object $chain
      lappend flops $object
      set net [[$object findITerm Q] getNet]
    }
    lappend lengths [llength $flops]
    if {$end ne "" && $end ne "scan_out\[$chain\]"} {
      lappend faults "chain $chain ends at $end"
    }
    if {$flops eq ""} {
      continue
    }

    foreach inst $flops {
      set clocks {}
      foreach clock [get_property [get_pins -of_objects [get_cells [$inst getName]] -filter "name == CLK"] clocks] {
        lappend clocks [get_name $clock]
      }
      if {$clocks ne $expected_clock} {
        lappend faults "chain $chain: [$inst getName] on '$clocks', not $expected_clock"
        break
      }
    }
    set last [lindex $flops end]
    if {[string match *sync* [$last getName]]} {
      lappend faults "chain $chain ends on synchronizer flop [$last getName]"
    }
    if {$chain != $scan_chain_count - 1} {
      foreach inst [list [lindex $flops 0] $last] {
        if {[lindex [$inst getLocation] 0] > $west_limit} {
          lappend faults "chain $chain: end flop [$inst getName] lies east of the west tenth"
        }
      }
    }
  }

  set total 0
  foreach register [all_registers -edge_triggered] {
    set inst [sta::sta_to_db_inst $register]
    if {[$inst findITerm SCE] ne "NULL"} {
      incr total
      if {![dict exists $seen $inst]} {
        lappend faults "[$inst getName] is on no chain"
      }
    }
  }
  if {[llength $faults] > 3} {
    set faults [concat [lrange $faults 0 2] [list "[expr {[llength $faults] - 3}] more faults"]]
  }
  set detail "$scan_chain_count chains of [join $lengths {, }] flops, [dict size $seen] of $total scan flops"
  if {$faults ne ""} {
    append detail ": [join $faults {; }]"
  }
  list [expr {$faults eq ""}] $detail
}

finish
