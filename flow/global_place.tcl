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

# Scan chains, stitched now that every flop has its place
source [file join [file dirname [info script]] scan_stitch.tcl]
