# ============================================================================
# tdic_func.sdc : functional port budgets, crossings and resets
# ============================================================================

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Branch inputs (CLK_FR)
# ----------------------------------------------------------------------------
set fr_outside [at_mean_arrival CLK_FR]

set branch_inputs [get_ports {br*_valid br*_data* br*_symbol* br*_class*}]
set branch_ready  [get_ports br*_ready]

set_input_delay  {*}$fr_outside -max 4.500 $branch_inputs
set_input_delay  {*}$fr_outside -min 0.000 $branch_inputs
set_output_delay {*}$fr_outside -max 5.600 $branch_ready
set_output_delay {*}$fr_outside -min 0.000 $branch_ready

# ----------------------------------------------------------------------------
# Combined output (CLK_FR)
# ----------------------------------------------------------------------------
set_output_delay {*}$fr_outside -max 5.600 [get_ports out_*]
set_output_delay {*}$fr_outside -min 0.000 [get_ports out_*]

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
# Test ports
# ----------------------------------------------------------------------------
# 40% of the CLK_FR period
set test_inputs [get_ports {scan_clk scan_mode scan_en scan_in*}]

set_input_delay  {*}$fr_outside -max 4.475 $test_inputs
set_input_delay  {*}$fr_outside -min 0.000 $test_inputs
set_output_delay {*}$fr_outside -max 4.475 [get_ports scan_out*]
set_output_delay {*}$fr_outside -min 0.000 [get_ports scan_out*]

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
# synchronizers of the CLK_FR and core domains, so its delay to them is only
# bounded, to one CLK_FR period.
set_max_delay 11.186 -ignore_clock_latency -from [get_ports core_rst_n]

# The release is resynchronized, so core_rst_n has no removal check.
set_false_path -hold -from [get_ports core_rst_n]

# hresetn reaches only the HCLK reset synchronizer and is bounded to one HCLK
# period.
set_max_delay 20.000 -ignore_clock_latency -from [get_ports hresetn]

# The release is resynchronized, so hresetn has no removal check.
set_false_path -hold -from [get_ports hresetn]
