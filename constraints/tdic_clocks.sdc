# ============================================================================
# tdic_clocks.sdc : functional clocks, uncertainty and derates
# ============================================================================

# ----------------------------------------------------------------------------
# CLK_FR
# ----------------------------------------------------------------------------
create_clock -name CLK_FR -period 11.186 [get_ports clk_fr]

set_clock_uncertainty -setup 0.336 [get_clocks CLK_FR]
set_clock_uncertainty -hold  0.050 [get_clocks CLK_FR]

# ----------------------------------------------------------------------------
# CLK_HR
# ----------------------------------------------------------------------------
# CLK_HR is defined on the output of the gate that passes every other CLK_FR
# pulse, so it keeps the CLK_FR high phase. The gate has no arc from its
# enable, so the latency is taken through the clock pin alone. The wildcard
# covers the generate block inside the gate wrapper.
create_generated_clock -name CLK_HR \
    -source       [get_pins u_clocks/u_hr_gate/*u_cell/CLK] \
    -master_clock CLK_FR \
    -edges        {1 2 5} \
    [get_pins u_clocks/u_hr_gate/*u_cell/GCLK]

set_clock_uncertainty -setup 0.672 [get_clocks CLK_HR]
set_clock_uncertainty -hold  0.050 [get_clocks CLK_HR]

# ----------------------------------------------------------------------------
# HCLK
# ----------------------------------------------------------------------------
create_clock -name HCLK -period 20.000 [get_ports hclk]

set_clock_uncertainty -setup 0.600 [get_clocks HCLK]
set_clock_uncertainty -hold  0.050 [get_clocks HCLK]

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay
