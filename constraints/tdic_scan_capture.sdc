# ============================================================================
# tdic_scan_capture.sdc : scan capture on SCAN_CLK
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
# Test mode on, so the core, CLK_FR-port and HCLK scan muxes all pass
# SCAN_CLK and the reset synchronizers are bypassed. The three former domains
# are one clock here: every path between them, the synchronizers' first
# stages and the resets are timed for setup and hold without exception.
set_case_analysis 1 [get_ports scan_mode]

# scan_en is left free, so that its paths through the shift-enable tree to
# the scan flops' SE pins and the clock gates' test enables are timed here,
# against SCAN_CLK with the scan ports' budget. Both the functional and the
# scan inputs of every scan flop are timed as a result.

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------
source $constraints/tdic_io.sdc
source /opt/signoff/sdc.tcl

# 40% of the SCAN_CLK period on every data port. core_rst_n and hresetn reach
# the reset pins directly through the synchronizer bypass, so they get
# recovery and removal checks against SCAN_CLK here.
set scan_outside [at_mean_arrival SCAN_CLK]

set_input_delay  {*}$scan_outside -max 16.000 [all_inputs -no_clocks]
set_input_delay  {*}$scan_outside -min  0.000 [all_inputs -no_clocks]
set_output_delay {*}$scan_outside -max 16.000 [all_outputs]
set_output_delay {*}$scan_outside -min  0.000 [all_outputs]

# ----------------------------------------------------------------------------
# Clock generation during capture
# ----------------------------------------------------------------------------
# The toggle and rate-switch registers are not scan flops: they stay on
# CLK_FR, which the tester does not align with SCAN_CLK. In test mode the
# core scan mux selects SCAN_CLK, so the rate-switch gates that these
# registers enable drive no flop. Their rate request and reset come from
# SCAN_CLK logic, so these paths are only bounded to one SCAN_CLK period,
# input delay included.
set_max_delay 40.000 -ignore_clock_latency \
    -from [get_clocks SCAN_CLK] -to [get_clocks {CLK_FR CLK_HR}]

# No hold check on the same paths, because SCAN_CLK and CLK_FR are not
# aligned during capture.
set_false_path -hold -from [get_clocks SCAN_CLK] -to [get_clocks {CLK_FR CLK_HR}]

# Their outputs also reach five scan flops through the edge prediction and
# the rate status: the out_phase register, the two ready and the valid port
# registers, and the first stage of the rate status synchronizer. Test
# generation treats the unaligned CLK_FR registers as unknown sources and
# masks those captured bits, so these paths are only bounded to one SCAN_CLK
# period.
set_max_delay 40.000 -ignore_clock_latency \
    -from [get_clocks {CLK_FR CLK_HR}] -to [get_clocks SCAN_CLK]

# No hold check on the same paths, because a masked capture accepts any
# value that arrives.
set_false_path -hold -from [get_clocks {CLK_FR CLK_HR}] -to [get_clocks SCAN_CLK]
