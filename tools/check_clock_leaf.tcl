# ============================================================================
# check_clock_leaf.tcl: spare sinks on the late change's clock leaf
# ============================================================================

# The late change adds three flops beside the solver's branch register. They
# must join a free-running clk_core leaf within reach that has room for three
# more sinks under the library's fanout limit of 8.
set anchor_name  {u_solver/surface_2$_DFFE_PP_}
set reach        100.0
set fanout_limit 8
set spare_needed 3

read_db $::env(CLOCK_DATABASE)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

set anchor [$block findInst $anchor_name]
if {$anchor eq "NULL"} {
  puts "FAIL  clock-leaf   branch register $anchor_name not found"
  exit 1
}
lassign [$anchor getLocation] anchor_x anchor_y

# A net's driver, and whether the path up to the clock port passes a gate
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc gated_above {net} {
  while {1} {
    if {[llength [$net getBTerms]] > 0} {
      return 0
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      return 1
    }
    set inst [$driver getInst]
    if {[$inst findITerm GATE] ne "NULL"} {
      return 1
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      return 1
    }
    set net [$input getNet]
  }
}

set candidates {}
set leaves 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [net_driver $net]
  if {$driver eq "" || [[$driver getInst] findITerm A] eq "NULL"} {
    continue
  }
  set sinks 0
  set leaf 1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    if {[[$iterm getMTerm] getName] ne "CLK" || [[$iterm getInst] findITerm SCD] eq "NULL"} {
      set leaf 0
      break
    }
    incr sinks
  }
  if {!$leaf || $sinks == 0} {
    continue
  }
  incr leaves
  lassign [[$driver getInst] getLocation] x y
  set distance [expr {hypot($x - $anchor_x, $y - $anchor_y) / $units}]
  if {$distance <= $reach && $fanout_limit - $sinks >= $spare_needed && ![gated_above $net]} {
    lappend candidates [list $distance [[$driver getInst] getName] $sinks]
  }
}

set candidates [lsort -real -index 0 $candidates]
if {$candidates eq ""} {
  puts "FAIL  clock-leaf   none of $leaves clock leaves within $reach um of the branch register is free-running with $spare_needed spare sinks"
  exit 1
}
lassign [lindex $candidates 0] distance name sinks
puts [format "PASS  clock-leaf   %d candidate leaves; nearest %s, %d sinks (%d spare), %.1f um from the branch register" \
  [llength $candidates] $name $sinks [expr {$fanout_limit - $sinks}] $distance]
