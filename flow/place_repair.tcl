# ============================================================================
# place_repair.tcl: setup repair on the legal placement
# ============================================================================

# Placed timing is judged on this database, so failing paths are resized,
# cloned and split here. Hold waits for the clock tree.
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement

# Rebuffering is left out. It strung chains of 30 and more buffers on side
# paths, which then became the worst paths themselves (3.8 ns on one).
repair_timing -setup -skip_last_gasp -sequence "unbuffer,sizeup,swap,clone,split" -verbose

detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# Buffers from repair join the supply nets
global_connect
