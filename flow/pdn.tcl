# ============================================================================
# pdn.tcl: core and SRAM power grid
# ============================================================================

# Supply nets. The SRAM's array supply joins VDD.
add_global_connection -net VDD -power  -pin_pattern {^VDD$}
add_global_connection -net VDD         -pin_pattern {^VDD!$}
add_global_connection -net VDD         -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -ground -pin_pattern {^VSS$}
add_global_connection -net VSS         -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid: Metal1 rails under vertical TopMetal1 straps, which are the
# block's supply pins. No ring, and nothing on TopMetal2, which the chip owns.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1    -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.20 -pitch 75.60 -offset 13.60
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM grid: horizontal Metal5 straps across each macro cross its upright
# Metal4 pins (VDD! in the lower third, VDDARRAY! above it, VSS! over the
# full height) and reach up to the TopMetal1 straps.
define_pdn_grid -name sram -macro -cells RM_IHPSG13_1P_256x64_c2_bm_bist \
  -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.00 -spacing 4.00 -pitch 12.00 -offset 3.00
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
