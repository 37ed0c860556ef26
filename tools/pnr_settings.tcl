# ============================================================================
# pnr_settings.tcl : laypnr settings kept in the layout database
# ============================================================================

# laypnr's repairs also buffer reset nets and nets into or over the SRAMs
# against crosstalk, which no limit of the block asks for. The setting is
# kept in the database, so giving it ahead of global placement covers every
# later step.
set_signoff_parts -noise_cures 0
