# ============================================================================
# eq_units.tcl : sequential miter of one unit for ABC
# ============================================================================

set top        $::env(EQU_TOP)
set clock      $::env(EQU_CLOCK)
set aiger      $::env(EQU_AIGER)
set parameters [expr {[info exists ::env(EQU_PARAMS)] ? $::env(EQU_PARAMS) : ""}]

# ----------------------------------------------------------------------------
# One side: elaborate, flatten, tie ports
# ----------------------------------------------------------------------------
# Each tie takes a port off the interface and drives it from a signal or a
# constant (gate_clk from clk, scan_en low).
proc load_side {name files ties} {
    global top parameters clock

    yosys read_verilog -sv {*}$files
    set chparams {}
    foreach {parameter value} $parameters {
        lappend chparams -chparam $parameter $value
    }
    yosys hierarchy -check -top $top {*}$chparams
    yosys proc
    yosys flatten
    yosys memory
    yosys opt_clean

    foreach {port source} $ties {
        yosys delete -port $top/$port
        yosys connect -set $port $source
    }
    yosys opt_clean

    # Every register must sit on clk, because the AIGER model has one clock.
    if {$clock eq "edge"} {
        yosys select -assert-none t:\$dlatch* t:\$sr t:\$dffsr* t:\$aldff* t:\$_DLATCH* t:\$_SR_* t:\$_ALDFF*
        yosys select -assert-none t:\$*dff* %x:+\[CLK\] t:\$*dff* %d w:clk %d
    } else {
        yosys clk2fflogic
    }

    yosys rename $top $name
    yosys design -stash $name
}

load_side reference $::env(EQU_REFERENCE) $::env(EQU_REFERENCE_TIES)
load_side revised   $::env(EQU_REVISED)   $::env(EQU_REVISED_TIES)

# ----------------------------------------------------------------------------
# Miter, zero start state, AIGER
# ----------------------------------------------------------------------------
# Both sides start with every register at zero, the async reset value, and
# rst_n stays a free input, so every trace that begins with a reset is
# covered.
yosys design -copy-from reference -as reference reference
yosys design -copy-from revised -as revised revised
yosys miter -equiv -flatten reference revised miter
yosys hierarchy -top miter

yosys async2sync
yosys opt -fast
yosys techmap
yosys opt -fast
yosys dffunmap
yosys setundef -zero -init
yosys aigmap
yosys opt_clean
yosys select -assert-none t:* t:\$_AND_ %d t:\$_NOT_ %d t:\$_DFF_P_ %d t:\$_FF_ %d t:\$scopeinfo %d
yosys stat
yosys write_aiger -map $aiger.map $aiger
