# TDIC sign-off limits: the specification's part
kind = "block"
kit = "ihp-sg13g2"
cells = 64000                     # ceiling: twice the planned 32,000 placed cells

[limits]
ir_drop_pct = 3                   # static drop per rail

[routing]
top_layer = "TopMetal1"           # TopMetal2 belongs to the SoC grid
top_supply_layer = "TopMetal1"

# Modes: func_fr and func_hr (mission), scan_shift (scan_en 1) and
# scan_capture (scan_mode 1, scan_en 0, SCAN_CLK through every scan mux).

# Clocks. Generated clocks keep their master's name as a prefix.
[[timing.clock]]
name = ["CLK_FR*"]
modes = ["func_fr", "func_hr", "scan_shift", "scan_capture"]
period_ns = 11.186                # 89.40 MHz
uncertainty_ns = [0.05, 0.336]    # hold 50 ps, setup 3% of the period

[[timing.clock]]
name = ["CLK_HR*"]
modes = ["func_fr", "func_hr", "scan_shift", "scan_capture"]
period_ns = 22.372                # CLK_FR divided by 2
uncertainty_ns = [0.05, 0.672]

[[timing.clock]]
name = ["HCLK*"]
modes = ["func_fr", "func_hr", "scan_shift", "scan_capture"]
period_ns = 20.0                  # 50 MHz fabric clock
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = ["SCAN_CLK*"]
modes = ["scan_shift", "scan_capture"]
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

# Test ports in every mode, and functional ports in the test modes
[[timing.port]]
name = ["scan_*"]
modes = ["func_fr", "func_hr", "scan_shift", "scan_capture"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
modes = ["scan_shift", "scan_capture"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Drivers and loads of every port
[[timing.port]]
name = ["*"]
modes = ["func_fr", "func_hr", "scan_shift", "scan_capture"]
driver = "sg13g2_buf_4"
load_ff = 20.0

# Throughput: LANES cells every two core cycles at full rate
[[goal]]
figure = "throughput_margin"
value = "bench_cells_per_kcycle - 500 * bench_lanes"
min = 0

# Outline at RTL freeze: 52% starting utilization of the frozen netlist and
# the ten SRAMs gives a die of about 4,173 x 2,650 um (11.06 mm2)
[[goal]]
figure = "die_area_um2"
min = 10950000
max = 11100000

[[goal]]
figure = "die_aspect"             # about 1.6:1, long side east-west
value = "die_width_um / die_height_um"
min = 1.5
max = 1.7
