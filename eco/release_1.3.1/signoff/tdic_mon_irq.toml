# ============================================================================
# tdic_mon_irq.toml : sign-off of release 1.3.1, monitor interrupts in metal
# ============================================================================

include = "signoff/tdic.limits.toml"
design  = "build/mon_irq/design.json"
name    = "tdic_mon_irq"

# About 60,000 cells: the proofs behind the mutant draw need longer than the
# default time-outs to settle which mutants change no output.
patience = 3

# The patched RTL and testbench are written to build/mon_irq by make
# mon-irq-src, and the change is made on the rebuilt 1.3 final layout.
[vars]
base    = "build/flow/results/ihp-sg13g2/tdic/base"
results = "build/flow/results/ihp-sg13g2/tdic/mon_irq"
synth   = "build/mon_irq/synth/1_2_yosys.v"

# The patched RTL, synthesized with the release settings, is the reference
# of the equivalence check.
[files]
synth = "$synth"
def   = "$results/6_final.def"
gds   = "$results/6_final.gds"

# ----------------------------------------------------------------------------
# Start of the change
# ----------------------------------------------------------------------------
# The 1.3 base layers are reused, so every cell, fill included, keeps its
# master, place and orientation, and the block keeps its outline and pins.
[frozen]
start  = "$base/6_final.def"
keep   = ["base_layers", "pins", "pin_order", "outline"]
reason = "Release 1.3.1 is made in the metal layers alone, so that the release 1.3 masks below Metal1 are reused unchanged, and the SoC keeps the block's outline, pins and pin order."

# ----------------------------------------------------------------------------
# Goals of release 1.3.1
# ----------------------------------------------------------------------------
# The targets of release 1.3 hold unchanged. No cell is moved or resized.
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

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# Cells that gain or lose every connection, as the frozen check counts them.
# Added: spare_rev_minor0 (tielo) and spare_rev_minor1 (tiehi), which now
# drive MINOR bits 0 and 1 for the value 0x02.
[[goal]]
figure = "cells_added"
max = 2

# Removed: u_ahb/u_rev/u_minor0 and u_ahb/u_rev/u_minor1, the ties of 0x01
# that their partners replace, and spare_g44_tiehi_1 and spare_g67_tiehi_1,
# whose only loads were the multiplexers put to use in their groups. All
# four stay placed, so the base layers are those of 1.3.
[[goal]]
figure = "cells_removed"
max = 4

# The 73 nets of the change's list (run r43): the nets whose pins changed
# and the 11 signal nets over new output pins, with the two group tie nets
# left without a load, as the frozen check counts them.
[[goal]]
figure = "nets_rerouted"
max = 75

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

# ----------------------------------------------------------------------------
# Planted faults of the checks of release 1.3.1
# ----------------------------------------------------------------------------
# Each is planted in the build of the change and must turn its check from
# pass to fail.

# Chain trace, with one used spare flip-flop left out of the change's list
[[fault]]
name    = "mon_irq_unlisted_spare"
build   = "sed -i '/spare_g56_dff/d' build/flow/reports/ihp-sg13g2/tdic/mon_irq/mon_irq_used.txt"
command = "make mon-irq-scan-shift"
says    = "reaches spare flop spare_g56_dff"
needs   = ["$results/6_final.v", "build/flow/reports/ihp-sg13g2/tdic/mon_irq/mon_irq_used.txt"]
release = true

# Scan shift check, with chain 7 expected one flip-flop longer
[[fault]]
name    = "mon_irq_chain_length"
patch   = "tests/faults/mon_irq_chain_length.patch"
command = "make mon-irq-scan-shift"
says    = "length 175, expected 176"
needs   = ["$results/6_final.v", "build/flow/reports/ihp-sg13g2/tdic/mon_irq/mon_irq_used.txt"]
release = true

# Spare report, with MINOR bit 0 moved back onto its old tie in the layout
[[fault]]
name    = "mon_irq_revision_on_old_tie"
build   = "python3 signoff/scripts/spare_used_plant.py --def build/flow/results/ihp-sg13g2/tdic/mon_irq/6_final.def --netlist build/flow/results/ihp-sg13g2/tdic/mon_irq/6_final.v --used build/flow/reports/ihp-sg13g2/tdic/mon_irq/mon_irq_used.txt --fault revision --out-def build/flow/results/ihp-sg13g2/tdic/mon_irq/6_final.def --out-netlist build/flow/results/ihp-sg13g2/tdic/mon_irq/6_final.v"
command = "make mon-irq-spare-report"
says    = "old tie still on"
needs   = ["$results/6_final.def", "$results/6_final.v", "$results/6_final.gds", "build/flow/reports/ihp-sg13g2/tdic/mon_irq/mon_irq_used.txt"]
release = true

# Clock wiring, with one segment of an unlisted clock leaf moved
[[fault]]
name    = "mon_irq_clock_wire_moved"
build   = "python3 signoff/scripts/mon_irq_plant.py def --def build/flow/results/ihp-sg13g2/tdic/mon_irq/6_final.def --net clknet_leaf_3__04529_ --out build/flow/results/ihp-sg13g2/tdic/mon_irq/planted.def && mv build/flow/results/ihp-sg13g2/tdic/mon_irq/planted.def build/flow/results/ihp-sg13g2/tdic/mon_irq/6_final.def"
command = "make mon-irq-clock-wiring"
says    = "clock wiring: FAIL"
needs   = ["$base/6_final.def", "$results/6_final.def", "build/flow/reports/ihp-sg13g2/tdic/mon_irq/clock_leaves.txt"]
release = true

# Mask list, with a rectangle on Activ in the changed GDS
[[fault]]
name    = "mon_irq_base_layer_shape"
build   = "$PYTHON_EXE signoff/scripts/mon_irq_plant.py gds --gds build/flow/results/ihp-sg13g2/tdic/mon_irq/6_final.gds --map $PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp --layer Activ.drawing --box 2 2 3 3 --out build/flow/results/ihp-sg13g2/tdic/mon_irq/6_final.gds"
command = "make mon-irq-mask-list"
says    = "mask list: FAIL"
needs   = ["$base/6_final.gds", "$results/6_final.gds"]
release = true

# Base digest, with one cell of the committed digest moved
[[fault]]
name    = "mon_irq_base_cell_moved"
build   = "python3 signoff/scripts/mon_irq_plant.py digest --digest eco/base_1.3.digest.gz --cell spare_g18_dff --out eco/base_1.3.digest.gz"
command = "python3 signoff/scripts/base_digest.py check --def build/flow/results/ihp-sg13g2/tdic/base/6_final.def --digest eco/base_1.3.digest.gz"
says    = "base digest: FAIL"
needs   = ["$base/6_final.def"]
release = true
