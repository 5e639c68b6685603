# ============================================================================
# bedstraw_pde_eco.toml: sign-off configuration of the changed revision
# ============================================================================

include  = ["signoff/bedstraw_pde.limits.toml", "signoff/bedstraw_pde.power.toml"]
name     = "bedstraw_pde-eco"
design   = "eco/design.json"
patience = 4

[files]
synth = "build/flow/results/ihp-sg13g2/bedstraw_pde/eco_synth/1_2_yosys.v"
odb   = "build/flow/results/ihp-sg13g2/bedstraw_pde/eco/6_final.odb"
gds   = "build/flow/results/ihp-sg13g2/bedstraw_pde/eco/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# ============================================================================
# Frozen layout
# ============================================================================

[frozen]
start  = "build/flow/results/ihp-sg13g2/bedstraw_pde/base/6_final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree"]
except = ["u_solver/branch_shift*"]
reason = "the late change's three BRANCH_SHIFT flops are new sinks of the spare clock leaf clkbuf_late_change, which was built with room for them; no other sink, buffer or place of the tree changes"

[[goal]]
figure = "eco_cells_changed"
value  = "cells_added + cells_resized + cells_moved"
max    = 400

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

# ============================================================================
# Clock domain crossings
# ============================================================================

[[crossing]]
scheme = "synchroniser"
from   = ["u_result_fifo.read_code", "u_result_fifo.write_code"]
reason = "FIFO pointers cross in Gray code, one bit changing per step, into two-flop synchronizers"

[[crossing]]
scheme = "qualified"
from   = ["u_result_fifo.g_row[*].entry"]
to     = ["u_out_port.out_data"]
reason = "a row is read only after its write code has passed the write-code synchronizer, at least two clk_fmt edges after the write"

[[crossing]]
scheme = "reset"
from   = ["rst_core_n"]
to     = ["u_rst_core_sync.stage"]
reason = "core reset pin, asserted asynchronously and released through the clk_core reset synchronizer"

[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_fmt_n"]
to     = ["u_rst_fmt_sync.stage"]
reason = "the formatter reset pin clears the clk_fmt reset synchronizer at once; the core reset pin enters it as data, so the formatter side enters reset on a clk_fmt edge"

[[crossing]]
scheme = "reset"
from   = ["u_rst_fmt_sync.stage[1]"]
reason = "the formatter side's reset enters the result path's clk_core reset synchronizer as data, so the write side enters reset only after the read side"

# ============================================================================
# Hand-off views
# ============================================================================

[[rebuilt]]
committed = "views/eco/bedstraw_pde.lef"
built     = "build/views/eco/bedstraw_pde.lef"

[[rebuilt]]
committed = "views/eco/bedstraw_pde_*.lib"
built     = "build/views/eco/bedstraw_pde_*.lib"

[[rebuilt]]
committed = "views/eco/bedstraw_pde_pins.txt"
built     = "build/views/eco/bedstraw_pde_pins.txt"

[[rebuilt]]
committed = "views/eco/bedstraw_pde_*.sdc"
built     = "build/views/eco/bedstraw_pde_*.sdc"
