# ============================================================================
# bedstraw_pde.toml: sign-off configuration of the base revision
# ============================================================================

include = ["signoff/bedstraw_pde.limits.toml", "signoff/bedstraw_pde.power.toml"]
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

# ============================================================================
# Coverage
# ============================================================================

[[coverage.exclude]]
module = "bpde_solver"
text   = ["assign power_sum = divisor_10[19]"]
reason = "no pixel gives a negative divisor: t11 >= 0, and the deorientation unit gives t22r >= t33r for every input in range, since its C x + S |y| is nonnegative for all |x| <= 25575 and |y| <= 51150; then c0 > 0 gives s > t22r - t33r when pvc > 0 and s = t11 otherwise, and c0 <= 0 gives 2a <= t22r + t33r and so d >= 0 in every volume model; the divider's unit bench drives negative divisors"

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
committed = "views/base/bedstraw_pde.lef"
built     = "build/views/base/bedstraw_pde.lef"

[[rebuilt]]
committed = "views/base/bedstraw_pde_*.lib"
built     = "build/views/base/bedstraw_pde_*.lib"

[[rebuilt]]
committed = "views/base/bedstraw_pde_pins.txt"
built     = "build/views/base/bedstraw_pde_pins.txt"

[[rebuilt]]
committed = "views/base/bedstraw_pde_*.sdc"
built     = "build/views/base/bedstraw_pde_*.sdc"
