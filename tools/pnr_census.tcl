# ============================================================================
# pnr_census.tcl : laypnr's own repair messages for the cell census
# ============================================================================

# Nets that laypnr's repairs cure against crosstalk (RSZ-9970) or sharpen
# into and over the SRAMs (RSZ-9972), and nets that it finds too near their
# limits for what routing may add (RSZ-9914).
lappend patterns \
    crosstalk {RSZ-9970\] Found (\d+) net} \
    edges     {RSZ-9972\] Found (\d+) net} \
    narrow    {RSZ-9914\] (\d+) nets meet}
lappend fields   crosstalk edges narrow
lappend headings xtalk edges narrow
