# TDIC sign-off limits: the specification's part
kind = "block"
kit = "ihp-sg13g2"
cells = 64000                     # ceiling: twice the planned 32,000 placed cells

[limits]
ir_drop_pct = 3                   # static drop per rail

[routing]
top_layer = "TopMetal1"           # TopMetal2 belongs to the SoC grid
top_supply_layer = "TopMetal1"

# Clocks. Generated clocks keep their master's name as a prefix.
[[timing.clock]]
name = ["CLK_FR*"]
modes = ["func_fr", "func_hr", "scan_shift"]
period_ns = 11.186                # 89.40 MHz
uncertainty_ns = [0.05, 0.336]    # hold 50 ps, setup 3% of the period

[[timing.clock]]
name = ["CLK_HR*"]
modes = ["func_fr", "func_hr", "scan_shift"]
period_ns = 22.372                # CLK_FR divided by 2
uncertainty_ns = [0.05, 0.672]

[[timing.clock]]
name = ["HCLK*"]
modes = ["func_fr", "func_hr", "scan_shift"]
period_ns = 20.0                  # 50 MHz fabric clock
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = ["SCAN_CLK*"]
modes = ["scan_shift"]
period_ns = 40.0                  # 25 MHz shift clock
uncertainty_ns = [0.05, 1.2]

# Port budgets in the functional modes, the same figures at both rates
[[timing.port]]
name = ["br*"]                    # branch inputs, west edge
modes = ["func_fr", "func_hr"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 5.6]

[[timing.port]]
name = ["out_*"]                  # combined output, east edge
modes = ["func_fr", "func_hr"]
output_ns = [0.0, 5.6]

[[timing.port]]
name = ["ahb_*"]                  # AHB-Lite, north edge, against HCLK
modes = ["func_fr", "func_hr"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

# Test ports in every mode, and functional ports while shifting
[[timing.port]]
name = ["scan_*"]
modes = ["func_fr", "func_hr", "scan_shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
modes = ["scan_shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Drivers and loads of every port
[[timing.port]]
name = ["*"]
modes = ["func_fr", "func_hr", "scan_shift"]
driver = "sg13g2_buf_4"
load_ff = 20.0

# Throughput: LANES cells every two core cycles at full rate
[[goal]]
figure = "throughput_margin"
value = "bench_cells_per_kcycle - 500 * bench_lanes"
min = 0
