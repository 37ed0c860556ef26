# ============================================================================
# tdic_func_fr.sdc : mission mode with the core on CLK_FR
# ============================================================================

set constraints [file dirname [info script]]

source $constraints/tdic_clocks.sdc

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Test mode off, so every scan mux passes its functional clock.
set_case_analysis 0 [get_ports scan_mode]

# Shift off, so the root gates follow their unit enables.
set_case_analysis 0 [get_ports scan_en]

# Rate switch at full rate, held at the enables of its two gates. Synthesis
# may keep a switch register that resets to 1 as its complement, so the
# case is put on the gate pins and not on the register outputs.

# CLK_FR side open, so the core runs on CLK_FR.
set_case_analysis 1 [get_pins u_clocks/u_sw_fr_gate/*u_cell/GATE]

# CLK_HR side shut, so CLK_HR stops at the switch.
set_case_analysis 0 [get_pins u_clocks/u_sw_hr_gate/*u_cell/GATE]

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------
source $constraints/tdic_io.sdc
source $constraints/tdic_func.sdc
