# ============================================================================
# tdic_flow.sdc : merged modes for placement, clock tree and routing
# ============================================================================

# scan_mode and scan_en are left free here, unlike in the sign-off modes, so
# that the flow sees shift, capture and mission paths in one session. SCAN_CLK
# then reaches every flop through its scan mux, and hold repair covers the
# scan chains and the capture paths between the HCLK, core and CLK_FR-port
# trees. The file stands alone because the flow reads
# copies of it from its own folders.

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# CLK_FR
# ----------------------------------------------------------------------------
create_clock -name CLK_FR -period 11.186 [get_ports clk_fr]

# ----------------------------------------------------------------------------
# CLK_HR
# ----------------------------------------------------------------------------
# Every other CLK_FR pulse, on the output of the half-rate gate. The gate has
# no arc from its enable, so the latency is taken through the clock pin alone.
create_generated_clock -name CLK_HR \
    -source       [get_pins u_clocks/u_hr_gate/*u_cell/CLK] \
    -master_clock CLK_FR \
    -edges        {1 2 5} \
    [get_pins u_clocks/u_hr_gate/*u_cell/GCLK]

# ----------------------------------------------------------------------------
# Rate switch
# ----------------------------------------------------------------------------
# The layout is built at full rate, the main mode, so that the port budgets
# count from the same clock arrivals as in its sign-off. Half rate differs
# only by the CLK_HR gate ahead of the core branch and is timed at sign-off.
# The case is put on the gate pins, because synthesis may keep a switch
# register that resets to 1 as its complement.

# CLK_FR side open, so the core runs on CLK_FR.
set_case_analysis 1 [get_pins u_clocks/u_sw_fr_gate/*u_cell/GATE]

# CLK_HR side shut, so CLK_HR stops at the switch.
set_case_analysis 0 [get_pins u_clocks/u_sw_hr_gate/*u_cell/GATE]

# ----------------------------------------------------------------------------
# HCLK
# ----------------------------------------------------------------------------
create_clock -name HCLK -period 20.000 [get_ports hclk]

# ----------------------------------------------------------------------------
# SCAN_CLK
# ----------------------------------------------------------------------------
create_clock -name SCAN_CLK -period 40.000 [get_ports scan_clk]

# The scan muxes select SCAN_CLK only in test mode, and the clock-generation
# registers that still run on CLK_FR while shifting carry no function then.
set_clock_groups -name scan_test -logically_exclusive \
    -group [get_clocks SCAN_CLK] \
    -group [get_clocks {CLK_FR CLK_HR HCLK}]

# ----------------------------------------------------------------------------
# Uncertainty and on-chip variation
# ----------------------------------------------------------------------------
set_clock_uncertainty -setup 0.336 [get_clocks CLK_FR]
set_clock_uncertainty -setup 0.672 [get_clocks CLK_HR]
set_clock_uncertainty -setup 0.600 [get_clocks HCLK]
set_clock_uncertainty -setup 1.200 [get_clocks SCAN_CLK]
set_clock_uncertainty -hold  0.050 [all_clocks]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load         0.020                         [all_outputs]

# ----------------------------------------------------------------------------
# Branch inputs and combined output (CLK_FR)
# ----------------------------------------------------------------------------
set fr_outside [at_mean_arrival CLK_FR]

set branch_inputs [get_ports {br*_valid br*_data* br*_symbol* br*_class*}]
set fr_outputs    [get_ports {br*_ready out_*}]

set_input_delay  {*}$fr_outside -max 4.500 $branch_inputs
set_input_delay  {*}$fr_outside -min 0.000 $branch_inputs
set_output_delay {*}$fr_outside -max 5.600 $fr_outputs
set_output_delay {*}$fr_outside -min 0.000 $fr_outputs

# ----------------------------------------------------------------------------
# AHB-Lite (HCLK)
# ----------------------------------------------------------------------------
set hclk_outside [at_mean_arrival HCLK]

set ahb_inputs  [get_ports {ahb_hsel ahb_hwrite ahb_hready ahb_haddr* ahb_htrans* ahb_hsize* ahb_hwdata*}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_irq ahb_hrdata*}]

set_input_delay  {*}$hclk_outside -max 9.000 $ahb_inputs
set_input_delay  {*}$hclk_outside -min 0.000 $ahb_inputs
set_output_delay {*}$hclk_outside -max 9.000 $ahb_outputs
set_output_delay {*}$hclk_outside -min 0.000 $ahb_outputs

# ----------------------------------------------------------------------------
# Test ports (SCAN_CLK)
# ----------------------------------------------------------------------------
set scan_outside [at_mean_arrival SCAN_CLK]

set test_inputs [get_ports {scan_mode scan_en scan_in*}]

set_input_delay  {*}$scan_outside -max 16.000 $test_inputs
set_input_delay  {*}$scan_outside -min  0.000 $test_inputs
set_output_delay {*}$scan_outside -max 16.000 [get_ports scan_out*]
set_output_delay {*}$scan_outside -min  0.000 [get_ports scan_out*]

# ----------------------------------------------------------------------------
# HCLK and core crossings
# ----------------------------------------------------------------------------
# HCLK is asynchronous to CLK_FR. Each path from HCLK ends on a two-flop
# synchronizer or on data held stable until a synchronized qualifier moves,
# so it is bounded to one CLK_FR period without clock latency.
set_max_delay 11.186 -ignore_clock_latency \
    -from [get_clocks HCLK] -to [get_clocks {CLK_FR CLK_HR}]

# Hold into the core is meaningless across asynchronous clocks, since the
# synchronizer resolves whatever arrives.
set_false_path -hold -from [get_clocks HCLK] -to [get_clocks {CLK_FR CLK_HR}]

# Status levels and monitor results cross to HCLK through synchronizers or as
# data qualified by a synchronized toggle, so they get the same bound.
set_max_delay 11.186 -ignore_clock_latency \
    -from [get_clocks {CLK_FR CLK_HR}] -to [get_clocks HCLK]

# No hold check toward HCLK, for the same reason as into the core.
set_false_path -hold -from [get_clocks {CLK_FR CLK_HR}] -to [get_clocks HCLK]

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------
# core_rst_n asserts asynchronously and is released through the reset
# synchronizers, or passes their bypass in test mode. Its delay is bounded to
# one CLK_FR period, which also keeps the bypass tree short.
set_max_delay 11.186 -ignore_clock_latency -from [get_ports core_rst_n]

# The release is resynchronized in mission mode, so core_rst_n has no removal
# check against the functional clocks. In scan capture it reaches the reset
# pins through the synchronizer bypass, so its removal against SCAN_CLK stays
# in for hold repair.
set_false_path -hold -from [get_ports core_rst_n] -to [get_clocks {CLK_FR CLK_HR HCLK}]

# hresetn likewise, bounded to one HCLK period.
set_max_delay 20.000 -ignore_clock_latency -from [get_ports hresetn]

# The release is resynchronized in mission mode, so hresetn has no removal
# check against the functional clocks, and keeps it against SCAN_CLK.
set_false_path -hold -from [get_ports hresetn] -to [get_clocks {CLK_FR CLK_HR HCLK}]

# Release at the mean SCAN_CLK arrival, so that hold repair sees the
# removal of both resets in scan capture. No maximum is set, so the bounds
# above stay the only late checks on these ports.
set_input_delay {*}$scan_outside -min 0.000 [get_ports {core_rst_n hresetn}]
