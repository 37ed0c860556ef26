# ============================================================================
# tdic.toml : TDIC sign-off configuration
# ============================================================================

include = "signoff/tdic.limits.toml"
design  = "design.json"

# About 60,000 cells: the proofs behind the mutant draw need longer than the
# default time-outs to settle which mutants change no output.
patience = 3

[vars]
results = "build/flow/results/ihp-sg13g2/tdic/base"
synth   = "$results/1_2_yosys_change.v"
layout  = "$results/6_final.def"

[files]
synth = "$synth"
def   = "$layout"
gds   = "$results/6_final.gds"

# ----------------------------------------------------------------------------
# Outline and pins of release 1.1
# ----------------------------------------------------------------------------
# The block is a drop-in replacement for releases 1.1 and 1.2, whose pins are
# equal. The start is 1.1 built from its commit up to pin placement (make
# frozen-start), as DEF. Placement, logic and wires are new, so only the
# boundary is kept.
[frozen]
start  = "build/frozen/v1.1_place_iop.def"
keep   = ["pins", "pin_order", "outline"]
reason = "The SoC floorplan, the abstract and the top's routing to the pins stay those of releases 1.1 and 1.2."

# ----------------------------------------------------------------------------
# Goals of releases 1.2 to 1.4
# ----------------------------------------------------------------------------
# No more placed cells than release 1.1 (57,376 in its sign-off run), spares
# counted, and hold repaired in every mode with 20 ps in hand at the fast
# corner. The power, clock margin and spare goals are judged by the
# project's own checks (make power-goal, clock-report, spare-report).
[[goal]]
figure = "placed_cells"
max = 57376

[[goal]]
figure = "hold_slack_func_fr_fast_1p32V_m40C_ns"
min = 0.020

[[goal]]
figure = "hold_slack_func_hr_fast_1p32V_m40C_ns"
min = 0.020

[[goal]]
figure = "hold_slack_scan_shift_fast_1p32V_m40C_ns"
min = 0.020

[[goal]]
figure = "hold_slack_scan_capture_fast_1p32V_m40C_ns"
min = 0.020

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func_fr"
sdc  = ["constraints/tdic_func_fr.sdc"]

[[mode]]
name = "func_hr"
sdc  = ["constraints/tdic_func_hr.sdc"]

[[mode]]
name = "scan_shift"
sdc  = ["constraints/tdic_scan_shift.sdc"]

[[mode]]
name = "scan_capture"
sdc  = ["constraints/tdic_scan_capture.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name = "RM_IHPSG13_1P_2048x64_c2_bm_bist"

# ----------------------------------------------------------------------------
# Netlist structure
# ----------------------------------------------------------------------------
[[allow]]
what   = "constant_output"
names  = ["ahb_hrdata[31]"]
reason = "No register has a field in bit 31."

[[allow]]
what   = "unread_input"
names  = ["ahb_htrans[0]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "The slave treats SEQ and NONSEQ alike, and no register has a writable field above bit 15."

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "Scan flops are swapped in and the chains stitched after the floorplan, so the RTL has the scan ports with its outputs tied low."

# ----------------------------------------------------------------------------
# Crossings in mission mode
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
modes  = ["func_fr", "func_hr"]
from   = ["core_rst_n", "hresetn"]
reason = "Both resets assert asynchronously and are released through a two-flop synchronizer in each domain they reset."

[[crossing]]
scheme = "synchroniser"
from   = ["u_ahb.ctrl_q[8]"]
reason = "CTRL.RATE_HALF is a level that crosses into CLK_FR through a two-flop synchronizer ahead of the rate switch."

[[crossing]]
scheme = "synchroniser"
from   = ["u_cdc.en_req"]
reason = "The enable request is a level that the core takes through a two-flop synchronizer."

[[crossing]]
scheme = "synchroniser"
from   = ["u_ctrl.active_q", "u_ctrl.cfg_err_q", "u_ctrl.clear_status_q", "u_lookup.lost0", "u_lookup.lost1", "u_lookup.skip0", "u_lookup.skip1", "u_lookup.tag_err0", "u_lookup.tag_err1"]
reason = "Core status levels reach the register file through one two-flop synchronizer each, and interrupts are raised on the synchronized edge."

[[crossing]]
scheme = "synchroniser"
from   = ["u_clocks.sw_hr_q2"]
reason = "The rate status (STATUS.RATE_IS_HALF) is the CLK_HR side's switch register, a level that the register file takes through a two-flop synchronizer."

[[crossing]]
scheme = "synchroniser"
from   = ["u_mon0.toggle_q", "u_mon1.toggle_q"]
reason = "Each monitor toggles a level when a new result is ready, and the register file synchronizes it before taking the result."

[[crossing]]
scheme = "qualified"
from   = ["u_cdc.held_q"]
to     = ["u_ctrl.div_q", "u_ctrl.sel_q", "u_ctrl.mode2_q", "u_ctrl.ilen_q", "u_ctrl.hold_q"]
reason = "The held configuration is loaded on the HCLK edge at which the enable request rises and stays unchanged while the request is high. The core copies it in its idle state one core edge after the two-register enable synchronizer shows the request, so at least two core periods after that HCLK edge, and the path is bounded to 11.186 ns."

[[crossing]]
scheme = "qualified"
from   = ["u_mon0.mean_q", "u_mon0.result_symbol_q", "u_mon0.result_count_q"]
to     = ["u_cdc.mon0_q"]
reason = "A branch 0 result is held for at least 16 core cycles after its toggle, and the register file loads it on the synchronized toggle."

[[crossing]]
scheme = "qualified"
from   = ["u_mon1.mean_q", "u_mon1.result_symbol_q", "u_mon1.result_count_q"]
to     = ["u_cdc.mon1_q"]
reason = "A branch 1 result is held for at least 16 core cycles after its toggle, and the register file loads it on the synchronized toggle."

[[crossing]]
scheme = "other"
modes  = ["func_fr", "func_hr"]
from   = ["*"]
to     = ["scan_out"]
reason = "The last flop of the HCLK scan chain drives a scan output, which the test controller samples only while shifting on SCAN_CLK. In mission mode nothing reads it. Which flop ends the chain follows the stitching by location."

# ----------------------------------------------------------------------------
# Crossings while shifting
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "other"
modes  = ["scan_shift", "scan_capture"]
from   = ["core_rst_n", "u_cdc.u_sync_rate.sync_q"]
to     = ["u_clocks.toggle_q", "u_clocks.sw_fr_q1", "u_clocks.sw_fr_q2", "u_clocks.sw_hr_q1", "u_clocks.sw_hr_q2"]
reason = "The toggle and rate-switch registers are not scan flops and keep running on CLK_FR in test mode. The reset and rate request they take from scan-clocked logic carry no function then, since the core scan mux selects SCAN_CLK."

# ----------------------------------------------------------------------------
# Crossings during capture
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "other"
modes  = ["scan_capture"]
from   = ["u_clocks.toggle_q", "u_clocks.sw_fr_q1", "u_clocks.sw_hr_q2"]
to     = ["u_clocks.edge_now_q", "u_in0.u_ready_port.port_q", "u_in1.u_ready_port.port_q", "u_out.u_valid_port.port_q", "u_cdc.u_sync_rate_is_half.meta_q"]
reason = "The edge prediction and the rate status leave the non-scan CLK_FR registers, which are not aligned with SCAN_CLK during capture. Test generation treats these registers as unknown sources and masks the captured bits of the five scan flops they feed."

# ----------------------------------------------------------------------------
# Decks
# ----------------------------------------------------------------------------
# The kit's extra rules took 2 h 4 min on this 11 mm2 die (run r35), twice
# the rest of a whole run, so they run in a drc run of their own beside it
# (make drc-extra, signoff/tdic_extra_drc.toml), and a release leaves them
# out at this size as well.
[decks]
extra_rules = false

# ----------------------------------------------------------------------------
# Timed rate switch
# ----------------------------------------------------------------------------
# The switch OR of the written SDF rises 0.5 ns late, which shortens every
# core clock high phase under the limit at both corners.
[[fault]]
name    = "timed_short_pulse"
patch   = "tests/faults/timed_short_pulse.patch"
command = "make timed-rateswitch"
says    = "phases under 5.500 ns"
release = true
needs   = ["$results/6_final.odb", "$results/6_final.def", "$results/6_final.v"]

# ----------------------------------------------------------------------------
# Planted faults
# ----------------------------------------------------------------------------
# Each command is one of the project's own checks. It passes on a clean copy
# and must print says on the planted one.

# Clock report
# Parasitics hardly move the phases (a 15 kohm via that broke the skew limit
# took 31 ps off the shortest phase), so the phase fault is in the CLK_FR
# waveform instead.
[[fault]]
name    = "clock_insertion"
build   = "make build/checks/6_final.spef && python3 tests/faults/spef_via.py build/checks/6_final.spef --driver clk_fr 50000"
command = "make clock-report"
says    = "clock_report: FAIL insertion"
needs   = ["$results/6_final.def"]
release = true

[[fault]]
name    = "clock_skew"
build   = "make build/checks/6_final.spef && python3 tests/faults/spef_via.py build/checks/6_final.spef --load u_clocks/u_gate_bank7/g_test.u_cell CLK 150000"
command = "make clock-report"
says    = "clock_report: FAIL skew"
needs   = ["$results/6_final.def"]
release = true

[[fault]]
name    = "clock_short_phase"
patch   = "tests/faults/clock_short_phase.patch"
command = "make clock-report"
says    = "clock_report: FAIL high phase"
needs   = ["$results/6_final.def"]
release = true

# Idle power, with the root clock gates held open by their test enable. The
# register gates are left alone, because they take the place of hold
# multiplexers: held open they load every cycle and the workload fails.
[[fault]]
name    = "idle_power"
build   = "python3 tests/faults/netlist_pin.py build/flow/results/ihp-sg13g2/tdic/base/6_final.v --connect 'u_clocks/u_gate_*/g_test.u_cell' SCE high --count 21"
command = "make power-ratio"
says    = "against 15%  FAIL"
needs   = ["$results/6_final.def", "$results/6_final.v"]
release = true

# Layers of the GDS
[[fault]]
name    = "topmetal2_shape"
build   = "python3 tests/faults/topmetal2_shape.py build/flow/results/ihp-sg13g2/tdic/base/6_final.gds"
command = "make tm2-check"
says    = "shapes on TopMetal2, above the top layer TopMetal1"
needs   = ["$results/6_final.gds"]
release = true

# Antenna rules with each diode counted from the metal that joins it: an
# inverter input on 300 um of Metal1 whose driver only Metal2 joins, which
# the kit's deck passes
[[fault]]
name    = "antenna_gate"
build   = "python3 tests/faults/antenna_gate.py build/flow/results/ihp-sg13g2/tdic/base/6_final.gds"
command = "make antenna-strict"
says    = "antenna-strict: FAIL"
needs   = ["$results/6_final.gds"]
release = true

# Scan shift, with one register file flop clocked ahead of the HCLK scan mux
[[fault]]
name    = "scan_clock_bypass"
build   = "python3 tests/faults/netlist_pin.py build/flow/results/ihp-sg13g2/tdic/base/6_final.v --connect 'u_ahb/word_q[0]$_DFFE_PN0P_' CLK hclk --count 1"
command = "make scan-shift SCAN_NETLIST=build/flow/results/ihp-sg13g2/tdic/base/6_final.v"
says    = "flush FAIL"
needs   = ["$results/6_final.v"]
release = true

# Four-state reset check, with the reset of the register address flop held off
[[fault]]
name    = "reset_missing"
build   = "python3 tests/faults/netlist_pin.py build/flow/synth/1_2_yosys.v --connect 'word_q[0]$_DFFE_PN0P_' RESET_B high --count 1"
command = "make xprop-netlist"
says    = "FAIL  ahb_hrdata"
needs   = ["build/flow/synth/1_2_yosys.v"]

# Floorplan and scan check of CI
[[fault]]
name    = "scan_stitch_twice"
patch   = "tests/faults/scan_stitch_twice.patch"
command = "make ci-flow"
says    = "FAIL scan_chains"
needs   = ["$results/1_synth.odb", "$results/2_floorplan.odb", "$results/3_3_place_gp.odb", "$results/3_place.odb"]

# Spare report, with one spare group left out of the final DEF
[[fault]]
name    = "spare_group_removed"
build   = "python3 tests/faults/spare_group_removed.py build/flow/results/ihp-sg13g2/tdic/base/6_final.def --group 01"
command = "make spare-report"
says    = "missing from the DEF"
needs   = ["$results/6_final.def", "$results/6_final.v", "$results/6_final.gds"]
release = true

# Spare report, with one revision tie's partner made the same cell as the tie
[[fault]]
name    = "spare_revision_pair"
build   = "python3 tests/faults/revision_pair_equal.py build/flow/results/ihp-sg13g2/tdic/base/6_final.def --netlist build/flow/results/ihp-sg13g2/tdic/base/6_final.v --pair minor3"
command = "make spare-report"
says    = "tie and partner both"
needs   = ["$results/6_final.def", "$results/6_final.v", "$results/6_final.gds"]
release = true
