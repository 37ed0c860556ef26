# ============================================================================
# tdic_scan_shift.sdc : scan shift on SCAN_CLK
# ============================================================================

set constraints [file dirname [info script]]

source $constraints/tdic_clocks.sdc

# ----------------------------------------------------------------------------
# SCAN_CLK
# ----------------------------------------------------------------------------
create_clock -name SCAN_CLK -period 40.000 [get_ports scan_clk]

set_clock_uncertainty -setup 1.200 [get_clocks SCAN_CLK]
set_clock_uncertainty -hold  0.050 [get_clocks SCAN_CLK]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Test mode on, so every scan mux passes SCAN_CLK and the reset
# synchronizers are bypassed.
set_case_analysis 1 [get_ports scan_mode]

# Shift on, so every root gate is open and every scan flop takes its scan
# input.
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------
source $constraints/tdic_io.sdc
source /opt/signoff/sdc.tcl

# 40% of the SCAN_CLK period on every data port
set scan_outside [at_mean_arrival SCAN_CLK]

set_input_delay  {*}$scan_outside -max 16.000 [all_inputs -no_clocks]
set_input_delay  {*}$scan_outside -min  0.000 [all_inputs -no_clocks]
set_output_delay {*}$scan_outside -max 16.000 [all_outputs]
set_output_delay {*}$scan_outside -min  0.000 [all_outputs]

# ----------------------------------------------------------------------------
# Clock generation while shifting
# ----------------------------------------------------------------------------
# The toggle and rate-switch registers are not scan flops and keep running on
# CLK_FR and CLK_HR. Their rate request and reset come from SCAN_CLK logic and
# carry no function while shifting, so these paths are only bounded to one
# SCAN_CLK period, input delay included.
set_max_delay 40.000 -ignore_clock_latency \
    -from [get_clocks SCAN_CLK] -to [get_clocks {CLK_FR CLK_HR}]

# No hold check on the same paths, because SCAN_CLK and CLK_FR are
# asynchronous while shifting.
set_false_path -hold -from [get_clocks SCAN_CLK] -to [get_clocks {CLK_FR CLK_HR}]

# The CLK_FR port registers shift on SCAN_CLK, while the switch and toggle
# registers that feed their functional D pins keep running on CLK_FR. With
# scan_en at 1 those D pins are not selected, so these paths are only bounded
# to one SCAN_CLK period.
set_max_delay 40.000 -ignore_clock_latency \
    -from [get_clocks {CLK_FR CLK_HR}] -to [get_clocks SCAN_CLK]

# No hold check on the same paths, because the two clocks are asynchronous
# while shifting.
set_false_path -hold -from [get_clocks {CLK_FR CLK_HR}] -to [get_clocks SCAN_CLK]
