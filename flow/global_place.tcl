# ============================================================================
# global_place.tcl: after global placement, regions off and supplies on
# ============================================================================

# Regions
# The legalizer treats every region as a fence, and repair and tree buffers
# join no group, so a buffer that lands inside a region cannot be legalized
# (DPL-0036). Once global placement has put each unit in its region, the
# regions are dropped and later stages only refine the units in place.
set block [ord::get_db_block]
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}

# SRAM capture flops
# Global placement spreads each slice's 64 capture flops along its strip, up
# to 260 um from the SRAM output that they sample, and run 16's longest such
# wire reached 69 fF against the macro's 64 fF. Each flop that an SRAM output
# drives alone moves to the row beside that output pin, and legalization
# settles it there.
set dbu [$block getDbUnitsPerMicron]
set moved_flops 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set macro_box [$inst getBBox]
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {![$pin isOutputSignal] || $net eq "NULL" || [llength [$net getITerms]] != 2} {
      continue
    }
    foreach load [$net getITerms] {
      set flop [$load getInst]
      if {$load eq $pin || [$flop findITerm Q] eq "NULL"} {
        continue
      }
      set pin_box [$pin getBBox]
      set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2 - [[$flop getMaster] getWidth] / 2}]
      if {[$pin_box yMin] <= [$macro_box yMin]} {
        set y [expr {[$macro_box yMin] - round(4 * $dbu)}]
      } else {
        set y [expr {[$macro_box yMax] + round(3 * $dbu)}]
      }
      $flop setLocation $x $y
      incr moved_flops
    }
  }
}
utl::info FLW 903 "SRAM capture flops moved beside their output pins: $moved_flops."

# Scan chains, stitched now that every flop has its place
source [file join [file dirname [info script]] scan_stitch.tcl]
