# ============================================================================
# tdic_extra_drc.toml : the kit's extra DRC rules on the final GDS
# ============================================================================

include = "signoff/tdic.limits.toml"
design  = "design.json"
name    = "tdic-extra-drc"

[vars]
results = "build/flow/results/ihp-sg13g2/tdic/base"

[files]
synth = "$results/1_2_yosys_change.v"
def   = "$results/6_final.def"
gds   = "$results/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_2048x64_c2_bm_bist"

# Only the drc check is run from this file (make drc-extra).
[decks]
extra_rules = true
