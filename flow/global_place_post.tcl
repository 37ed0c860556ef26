# ============================================================================
# global_place_post.tcl : register gates regrouped, then spares added
# ============================================================================

source [file join [file dirname [info script]] gate_regroup.tcl]
source [file join [file dirname [info script]] spares.tcl]
