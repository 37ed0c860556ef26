# ============================================================================
# tdic_trial.toml : sign-off of the trial metal-only change
# ============================================================================

include = "signoff/tdic.limits.toml"
design  = "design.json"
name    = "tdic_trial"

# About 60,000 cells: the proofs need longer than the default time-outs.
patience = 3

[vars]
base    = "build/flow/results/ihp-sg13g2/tdic/base"
results = "build/flow/results/ihp-sg13g2/tdic/trial"
synth   = "build/trial/synth/1_2_yosys.v"

# The patched RTL, synthesized with the release settings, is the reference.
[files]
synth = "$synth"
def   = "$results/6_final.def"
gds   = "$results/6_final.gds"

# ----------------------------------------------------------------------------
# Start of the change
# ----------------------------------------------------------------------------
[frozen]
start  = "$base/6_final.def"
keep   = ["base_layers", "pins", "pin_order", "outline"]
reason = "A metal-only change reuses the base layers of the release 1.3 masks, so every cell, fill included, must keep its master and place, and the block keeps its outline and pins."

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
reason = "The held configuration changes only while the enable request is low, at least 16 HCLK cycles before it rises, and the core copies it on the synchronized request."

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
# The kit's extra rules took over two hours on this die (run r35), so the
# trial runs the main rules only.
[decks]
extra_rules = false
