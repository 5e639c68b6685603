# ============================================================================
# floorplan.tcl: macro rows, gap blockages and unit regions
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_left   [expr {[$core xMin] / double($dbu)}]
set core_right  [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top    [expr {[$core yMax] / double($dbu)}]
set site_width  [expr {[[[lindex [$block getRows] 0] getSite] getWidth] / double($dbu)}]
set row_height  [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc box_microns {box} {
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

# ----------------------------------------------------------------------------
# Macro rows
# ----------------------------------------------------------------------------

# Slices by macro column, west to east. The angle reads T22, T33 and Re T23,
# so their macros stand nearest the die centre, where the deorientation unit
# sits. The north row is one column shorter and aligned to the east end.
set south_row {u_slice_t11 u_slice_t12_re u_slice_t22 u_slice_t13_re u_slice_t13_im}
set north_row {u_slice_t23_re u_slice_t33 u_slice_t12_im u_slice_t23_im}
set macro_gap 20.0

set sram [[ord::get_db] findMaster RM_IHPSG13_1P_256x64_c2_bm_bist]
set macro_width  [microns [$sram getWidth]]
set macro_height [microns [$sram getHeight]]

set macros [dict create]
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $sram} {
    dict set macros [lindex [split [$inst getName] /] 0] $inst
  }
}
if {[lsort [dict keys $macros]] ne [lsort [concat $south_row $north_row]]} {
  error "SRAM instances [lsort [dict keys $macros]] do not match the macro rows"
}

# The south row is centred in the core on the site grid. Its macros are
# mirrored so that their pins face north into the channel, and the north
# row's face south.
set row_width  [expr {[llength $south_row] * $macro_width + ([llength $south_row] - 1) * $macro_gap}]
set row_left   [expr {$core_left + floor(($core_right - $core_left - $row_width) / 2.0 / $site_width) * $site_width}]
set column_pitch [expr {$macro_width + $macro_gap}]
set north_offset [expr {[llength $south_row] - [llength $north_row]}]

set column 0
foreach slice $south_row {
  place_macro -macro_name [[dict get $macros $slice] getName] -orientation MX \
    -location [list [expr {$row_left + $column * $column_pitch}] $core_bottom]
  incr column
}
set column $north_offset
foreach slice $north_row {
  place_macro -macro_name [[dict get $macros $slice] getName] -orientation R0 \
    -location [list [expr {$row_left + $column * $column_pitch}] [expr {$core_top - $macro_height}]]
  incr column
}

# Pin-edge wells
# The SRAM draws its n-well 0.225 um past its pin edge. The first full row
# beyond that edge must turn its p-well half to the macro (R0 above a south
# macro, MX below a north one), which leaves 3.7 um between the wells. The
# other orientation would leave 1.56 um, under NW.b1 and NBL.c.
set south_top    [lindex [box_microns [[dict get $macros [lindex $south_row 0]] getBBox]] 3]
set north_bottom [lindex [box_microns [[dict get $macros [lindex $north_row 0]] getBBox]] 1]
set row_above ""
set row_below ""
foreach row [$block getRows] {
  lassign [box_microns [$row getBBox]] - bottom - top
  if {$bottom >= $south_top && ($row_above eq "" || $bottom < [lindex $row_above 0])} {
    set row_above [list $bottom [$row getOrient]]
  }
  if {$top <= $north_bottom && ($row_below eq "" || $top > [lindex $row_below 0])} {
    set row_below [list $top [$row getOrient]]
  }
}
if {[lindex $row_above 1] ne "R0" || [lindex $row_below 1] ne "MX"} {
  utl::error FLW 902 "Rows beside the pin edges are $row_above above the south row and $row_below below the north row; the core height needs one row more or less."
}

# ----------------------------------------------------------------------------
# Gap keep-outs
# ----------------------------------------------------------------------------

# Along each macro row, any space narrower than a macro (the gaps between
# macros and at the row ends) is closed to standard cells. The wide space
# west of the north row stays open for logic. The keep-outs are macro halos
# rather than placement blockages, because global placement charges every
# placement blockage to the free area of each region below (GPL-0301).
# Where the space beside a macro stays open, cells keep 5 um from its edge,
# since the macro's n-buried layer and wells need 3.2 um of p-well to a
# standard cell's n-well of another net (NBL.c, NBL.d, NW.b1).
set well_clearance [expr {round(5.0 * [$block getDbUnitsPerMicron])}]

foreach row [list $south_row $north_row] {
  set spans {}
  foreach slice $row {
    set box [[dict get $macros $slice] getBBox]
    lappend spans [list [$box xMin] [$box xMax] [dict get $macros $slice]]
  }
  set spans [lsort -integer -index 0 $spans]
  set last [expr {[llength $spans] - 1}]
  for {set index 0} {$index <= $last} {incr index} {
    lassign [lindex $spans $index] left right inst
    set west_edge [expr {$index > 0 ? [lindex $spans $index-1 1] : [$core xMin]}]
    set east_edge [expr {$index < $last ? [lindex $spans $index+1 0] : [$core xMax]}]
    set west [expr {[microns [expr {$left - $west_edge}]] < $macro_width ? $left - $west_edge : $well_clearance}]
    set east [expr {[microns [expr {$east_edge - $right}]] < $macro_width ? $east_edge - $right : $well_clearance}]

    # OpenDB keeps a halo as a box and orders its west and east widths, so a
    # wider west gap widens the east side too. That side then reaches only
    # into the next macro. A halo cannot close a west gap alone.
    if {$west > $east && $east == 0} {
      error "[$inst getName] has a narrow gap to the west only, which a halo cannot close"
    }
    set east [expr {max($west, $east)}]
    $inst setHalo $west 0 $east 0 0
  }
}

# ----------------------------------------------------------------------------
# Unit regions
# ----------------------------------------------------------------------------

# Each region is sized from its unit's cell area at region_density. It holds
# that unit's cells, while other cells may share it.
set region_density 0.5
set edge_margin    20.0

proc unit_cells {units} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    foreach unit $units {
      if {[string match "$unit/*" [$inst getName]]} {
        lappend cells $inst
        break
      }
    }
  }
  return $cells
}

proc cell_area {cells} {
  set area 0.0
  foreach inst $cells {
    set master [$inst getMaster]
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  return $area
}

# Registers of a unit whose outputs leave it only for another unit, with
# the inverters between. A register that resets to one stores the inverse
# and reaches the reader through an inverter. Other loads inside the unit,
# such as a hold multiplexer, do not count.
proc reader_loads {net unit reader} {
  set read 0
  set foreign 0
  set inverters {}
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} {
      continue
    }
    set inst [$load getInst]
    set name [$inst getName]
    if {[string match "$reader/*" $name]} {
      set read 1
    } elseif {![string match "$unit/*" $name]} {
      set foreign 1
    } elseif {[string match "*_inv_*" [[$inst getMaster] getName]]} {
      lassign [reader_loads [[$inst findITerm Y] getNet] $unit $reader] inverted_read inverted_foreign inverted
      set read [expr {$read || $inverted_read}]
      set foreign [expr {$foreign || $inverted_foreign}]
      lappend inverters $inst {*}$inverted
    }
  }
  return [list $read $foreign $inverters]
}

proc registers_read_by {unit reader} {
  set cells {}
  foreach inst [unit_cells $unit] {
    set output [$inst findITerm Q]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    lassign [reader_loads [$output getNet] $unit $reader] read foreign inverters
    if {$read && !$foreign} {
      lappend cells $inst {*}$inverters
    }
  }
  return $cells
}

proc hold_in_region {name units box {extra_cells {}}} {
  set block  [ord::get_db_block]
  set dbu    [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  lassign $box left bottom right top
  odb::dbBox_create $region [expr {round($left * $dbu)}] [expr {round($bottom * $dbu)}] \
    [expr {round($right * $dbu)}] [expr {round($top * $dbu)}]
  # Inclusive: the unit's cells stay inside, and tree and repair buffers may enter
  $region setRegionType INCLUSIVE
  set group [odb::dbGroup_create $region $name]
  set cells [concat [unit_cells $units] $extra_cells]
  foreach inst $cells {
    $group addInst $inst
  }
  utl::info FLW 901 "Region $name ([format {%.1f %.1f %.1f %.1f} {*}$box]) holds [llength $cells] cells of $units."
}

# Window slices: a strip along each macro's pin edge, deep enough for the
# slice's cells, so that the 64 read and write bits stay beside their pins
set slice_area [cell_area [unit_cells u_slice_t11]]
set strip_rows [expr {int(ceil($slice_area / ($macro_width * $region_density) / $row_height))}]
set strip_depth [expr {$strip_rows * $row_height}]

foreach slice $south_row {
  lassign [box_microns [[dict get $macros $slice] getBBox]] left - right top
  hold_in_region $slice $slice [list $left $top $right [expr {$top + $strip_depth}]]
}
foreach slice $north_row {
  lassign [box_microns [[dict get $macros $slice] getBBox]] left bottom right -
  hold_in_region $slice $slice [list $left [expr {$bottom - $strip_depth}] $right $bottom]
}

# The band between the strips holds the rest of the data path, west to east.
# Its units are held at a lower density than the strips, because the
# deorientation unit and the result FIFO filled their regions at 0.5 while
# the channel west of the deorientation unit stayed nearly empty.
set band_density 0.45
set band_bottom [expr {$core_bottom + $macro_height + $strip_depth}]
set band_top    [expr {$core_top - $macro_height - $strip_depth}]
set band_height [expr {$band_top - $band_bottom}]

# Input port and coherency former at the west end, reaching up past the band
# into the space west of the north row. The configuration unit stays free,
# so that its tile counters settle beside the input port and its thresholds
# and output scale beside the solver, which reads them every cycle.
set west_units {u_in_port u_coherency}
set west_top   [expr {$core_top}]
set west_width [expr {[cell_area [unit_cells $west_units]] / (($west_top - $band_bottom) * $region_density)}]
set north_left [lindex [box_microns [[dict get $macros [lindex $north_row 0]] getBBox]] 0]
if {$core_left + $edge_margin + $west_width > $north_left} {
  error "West units need [format %.0f $west_width] um, more than the space west of the north row"
}
hold_in_region west $west_units [list [expr {$core_left + $edge_margin}] $band_bottom \
  [expr {$core_left + $edge_margin + $west_width}] $west_top]

# Deorientation unit centred on the die, with the solver and divider east of it
set die [$block getDieArea]
set die_middle     [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
set deorient_half  [expr {[cell_area [unit_cells u_deorient]] / ($band_height * $band_density) / 2.0}]
set deorient_right [expr {$die_middle + $deorient_half}]
hold_in_region deorient u_deorient [list [expr {$die_middle - $deorient_half}] $band_bottom $deorient_right $band_top]

# The thresholds and the output scale are read by the solver every cycle
# and written once a tile, so their registers sit in the solver's region
# and only the configuration write bus crosses the die.
set solver_width [expr {[cell_area [unit_cells u_solver]] / ($band_height * $band_density)}]
hold_in_region solver u_solver [list $deorient_right $band_bottom [expr {$deorient_right + $solver_width}] $band_top] \
  [registers_read_by u_cfg u_solver]

# Result FIFO, output port and the formatter side's reset synchronizer at
# the east edge. The synchronizer would otherwise follow the reset pins west
# and take a 1.3 mm clk_fmt wire.
set east_units {u_result_fifo u_out_port u_rst_fmt_sync}
set east_width [expr {[cell_area [unit_cells $east_units]] / ($band_height * $band_density)}]
hold_in_region east $east_units [list [expr {$core_right - $edge_margin - $east_width}] $band_bottom \
  [expr {$core_right - $edge_margin}] $band_top]
