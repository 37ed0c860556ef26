# ============================================================================
# pnr_settings.tcl : laypnr settings kept in the layout database
# ============================================================================

# laypnr's repairs also buffer reset nets and nets into or over the SRAMs
# against crosstalk, which no limit of the block asks for. The setting is
# kept in the database, so giving it ahead of global placement covers every
# later step.
set_signoff_parts -noise_cures 0

# Estimates, the clock tree builder's among them, are foretold from the
# kit's extraction rules in place of the platform's single wire values,
# which put about 3.6 times the resistance of Metal5 on every clock wire.
set_extraction_rules_file -flow $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
