# ============================================================================
# tdic_mon_irq_extra_drc.toml : the kit's extra DRC rules on the 1.3.1 GDS
# ============================================================================

include = "signoff/tdic.limits.toml"
design  = "build/mon_irq/design.json"
name    = "tdic-mon-irq-extra-drc"

[vars]
results = "build/flow/results/ihp-sg13g2/tdic/mon_irq"
synth   = "build/mon_irq/synth/1_2_yosys.v"

[files]
synth = "$synth"
def   = "$results/6_final.def"
gds   = "$results/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_2048x64_c2_bm_bist"

# Only the drc check is run from this file (make drc-extra-mon-irq).
[decks]
extra_rules = true
