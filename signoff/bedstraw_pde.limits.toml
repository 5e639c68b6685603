# Bedstraw-PDE limits from the specification

kind = "block"
kit = "ihp-sg13g2"
cells = 64000                      # ceiling: twice the planned 32,000

[limits]
ir_drop_pct = 3                    # static drop per rail

[routing]
top_layer = "Metal5"               # signals on Metal1 to Metal5
top_supply_layer = "TopMetal1"     # TopMetal2 belongs to the chip

[timing]
max_delay_ns = 7.0                 # crossings and asynchronous inputs

# Clocks
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 7.04                   # 142 MHz
uncertainty_ns = [0.05, 0.212]     # hold 50 ps, setup 3% of period

[[timing.clock]]
name = "clk_fmt"
modes = ["func"]
period_ns = 10.0                   # 100 MHz
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "clk_*"
modes = ["shift"]
period_ns = 40.0                   # scan shift at 25 MHz
uncertainty_ns = [0.05, 1.2]

# Ports
[[timing.port]]
name = "in_*"
modes = ["func"]
input_ns = [0.0, 2.8]
output_ns = [0.0, 3.2]

[[timing.port]]
name = "out_*"
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_pct = [0, 40]                # of the shift period
output_pct = [0, 40]

[[timing.port]]
name = "*"
input_pct = [0, 40]
output_pct = [0, 40]
driver = "sg13g2_buf_4"
load_ff = 20

# Throughput: one pixel every 4 core cycles
[[goal]]
figure = "bench_cycles_per_kpixel"
max = 4000

# Outline at 52% utilization (standard cells and macros over the core) of
# the clock-gated design: 1.03 mm2 of placed cells and 0.84 mm2 of macros
# give a core of about 3.60 mm2 and a die of about 3.65 mm2. The band holds
# utilization near 51.3 to 52.7% at that cell area.
[[goal]]
figure = "die_area_um2"
min = 3600000
max = 3700000

# Workload power at 142 MHz and the typical corner, with the workload of the
# locked testbench: at most 85 mW, for both revisions.
[[goal]]
figure = "power_mw"
max = 85
