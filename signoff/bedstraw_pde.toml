# ============================================================================
# bedstraw_pde.toml: sign-off configuration of the base revision
# ============================================================================

include = "signoff/bedstraw_pde.limits.toml"
design  = "design.json"
patience = 4

[files]
synth = "build/flow/results/ihp-sg13g2/bedstraw_pde/base/1_2_yosys.v"
odb   = "build/flow/results/ihp-sg13g2/bedstraw_pde/base/6_final.odb"
gds   = "build/flow/results/ihp-sg13g2/bedstraw_pde/base/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/bedstraw_pde_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/bedstraw_pde_shift.sdc"]

# ============================================================================
# Scan
# ============================================================================

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops replace plain flops and the chains are stitched after synthesis"
