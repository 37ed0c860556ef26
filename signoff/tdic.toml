# ============================================================================
# tdic.toml : TDIC sign-off configuration
# ============================================================================

include = "signoff/tdic.limits.toml"
design  = "design.json"

[files]
synth = "build/flow/results/ihp-sg13g2/tdic/base/1_2_yosys.v"
def   = "build/flow/results/ihp-sg13g2/tdic/base/6_final.def"
gds   = "build/flow/results/ihp-sg13g2/tdic/base/6_final.gds"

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

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name = "RM_IHPSG13_1P_2048x64_c2_bm_bist"
