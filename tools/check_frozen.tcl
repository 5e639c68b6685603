# ============================================================================
# check_frozen.tcl: macros and supply wiring unchanged by a change
# ============================================================================

set supply_nets {VDD VSS}

proc open_database {path} {
  if {![file readable $path]} {
    puts "FAIL  frozen       database $path not found"
    exit 1
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set chip [$db getChip]
  if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
    puts "FAIL  frozen       $path holds no design"
    exit 1
  }
  return [$chip getBlock]
}

proc box_text {box} {
  return "[$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

# Macro name, master, place, orientation and status
proc macros {block} {
  set lines {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend lines "[$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]"
    }
  }
  return [lsort $lines]
}

# Every special wire shape: net, wire type, layer or via, box and shape
proc supply_shapes {block nets} {
  set lines {}
  foreach name $nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia]} {
          set via [$sbox getTechVia]
          if {$via eq "NULL"} {
            set via [$sbox getBlockVia]
          }
          set layer "via [$via getName]"
        } else {
          set layer [[$sbox getTechLayer] getName]
        }
        lappend lines "$name [$swire getWireType] $layer [box_text $sbox] [$sbox getWireShapeType]"
      }
    }
  }
  return [lsort $lines]
}

proc compare {what base changed} {
  set counts [dict create]
  foreach line $base {
    dict incr counts $line
  }
  foreach line $changed {
    dict incr counts $line -1
  }
  set differences 0
  dict for {line count} $counts {
    if {$count != 0} {
      if {$differences < 5} {
        puts "      [expr {$count > 0 ? "only in start:  " : "only in change: "}] $line"
      }
      incr differences
    }
  }
  if {[llength $base] == 0} {
    puts "FAIL  $what: none in the start database"
    return 1
  }
  if {$differences > 0} {
    puts "FAIL  $what: $differences shapes or places differ ([llength $base] in start, [llength $changed] in change)"
    return 1
  }
  puts "PASS  $what: [llength $base] unchanged"
  return 0
}

set base_block    [open_database $::env(FROZEN_BASE)]
set changed_block [open_database $::env(FROZEN_CHANGED)]

set failures 0
incr failures [compare "macros" [macros $base_block] [macros $changed_block]]
incr failures [compare "supply wiring" [supply_shapes $base_block $supply_nets] \
  [supply_shapes $changed_block $supply_nets]]

if {$failures > 0} {
  puts "FAIL  frozen       $failures of 2 items failed"
  exit 1
}
puts "PASS  frozen       2 of 2 items"
