# ============================================================================
# config.mk : TDIC layout settings for OpenROAD-flow-scripts
# ============================================================================

ifeq ($(origin FLOW_ROOT),undefined)
FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
endif

export DESIGN_NAME     = tdic
export DESIGN_NICKNAME = tdic
export PLATFORM        = ihp-sg13g2

# ----------------------------------------------------------------------------
# Netlist and constraints
# ----------------------------------------------------------------------------
export SYNTH_NETLIST_FILES ?= $(FLOW_ROOT)/build/flow/synth/1_2_yosys.v
export SDC_FILE            ?= $(FLOW_ROOT)/constraints/tdic_flow.sdc

# ----------------------------------------------------------------------------
# Libraries and corners
# ----------------------------------------------------------------------------
SRAM_NAME     = RM_IHPSG13_1P_2048x64_c2_bm_bist
SRAM_LIB_DIR ?= $(PLATFORM_DIR)/lib

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/$(SRAM_NAME).lef
export ADDITIONAL_GDS  = $(PLATFORM_DIR)/gds/$(SRAM_NAME).gds
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                         $(SRAM_LIB_DIR)/$(SRAM_NAME)_slow_1p08V_125C.lib
export FAST_LIB_FILES  = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                         $(SRAM_LIB_DIR)/$(SRAM_NAME)_fast_1p32V_m55C.lib
export LIB_FILES       = $(SLOW_LIB_FILES)

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
export TDIC_START_UTIL    = 52
# Release 1.1's outline of 4,173.12 x 2,649.78 um, kept as a drop-in
# replacement: its 695 rows fix the core height in place of the utilization.
export TDIC_CORE_ROWS       = 695
export TDIC_MACRO_HALO      = 40
export TDIC_MACRO_SIDE_HALO = 10
export TDIC_PIN_CHANNEL     = 170
export TDIC_CORE_MARGIN_X   = 10.08
export TDIC_CORE_MARGIN_Y   = 11.34
export MACRO_PLACE_HALO     = $(TDIC_MACRO_SIDE_HALO) $(TDIC_MACRO_HALO)

export PRE_FLOORPLAN_TCL    = $(FLOW_ROOT)/flow/floorplan.tcl
export POST_FLOORPLAN_TCL   = $(FLOW_ROOT)/flow/scan_swap.tcl
export MACRO_PLACEMENT_TCL  = $(FLOW_ROOT)/flow/macro_place.tcl
export TAPCELL_TCL          = $(FLOW_ROOT)/flow/keepout.tcl
export POST_TAPCELL_TCL     = $(FLOW_ROOT)/flow/capture_place.tcl
export PDN_TCL              = $(FLOW_ROOT)/flow/pdn.tcl
export MAKE_TRACKS          = $(FLOW_ROOT)/flow/tracks.tcl

# ----------------------------------------------------------------------------
# Pins and routing layers
# ----------------------------------------------------------------------------
export PRE_IO_PLACEMENT_TCL = $(FLOW_ROOT)/flow/pins.tcl
export IO_PLACER_H          = Metal3
export IO_PLACER_V          = Metal2
export MIN_ROUTING_LAYER    = Metal2
export MAX_ROUTING_LAYER    = Metal5

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_ROOT)/flow/scan_stitch.tcl
export TDIC_SCAN_CHAINS    = 8
export TDIC_SYNC_FIRST     = *meta_q*
export TDIC_NONSCAN        = u_clocks/toggle_q u_clocks/sw_fr_q1 u_clocks/sw_fr_q2 \
                             u_clocks/sw_hr_q1 u_clocks/sw_hr_q2
export PLACE_DENSITY       = 0.60
export HOLD_SLACK_MARGIN   = 0.1
export SKIP_REPORT_METRICS = 1

# Timing-driven placement removes the stitched shift-enable tree and chain
# buffers and builds its own; the floorplan check holds the result to the
# chain and fanout rules.
export GPL_TIMING_DRIVEN   = 1

# Settings of the layout program's own, kept in the database from here on.
export PRE_GLOBAL_PLACE_TCL = $(TDIC_TOOL_SETTINGS)
export TDIC_TOOL_SETTINGS

# After global placement, each gated register's flip-flops are dealt out
# among its gates by location, and the spare groups and revision tie
# partners are added where the logic stands.
export POST_GLOBAL_PLACE_TCL = $(FLOW_ROOT)/flow/global_place_post.tcl

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
export PRE_CTS_TCL            = $(FLOW_ROOT)/flow/cts.tcl
export POST_CTS_TCL           = $(FLOW_ROOT)/flow/cts_repair.tcl
export TDIC_CLOCK_ROOT_DEPTH  = 60
export TDIC_CLOCK_ROOT_BUFFER = sg13g2_buf_8
export TDIC_CLOCK_ROOT_FANOUT = 6
export CTS_CLUSTER_SIZE       = 8
export CTS_ARGS               = -sink_clustering_size 8 -apply_ndr half $(TDIC_CTS_TOOL_ARGS)
export SKIP_CTS_REPAIR_TIMING = 1
export SETUP_SLACK_MARGIN     = 0.05

# Resizing of the tree's cells after its repair and the last spare group
# (flow/clock_duty.tcl), on the estimates at full rate without derates. The
# high phase aim leaves room for the CLK_HR gate, which shortens the high
# phase by about 30 ps at half rate. The insertion aim lies under what the
# tree reaches, so that no phase change may make the latest sink later.
export TDIC_CLOCK_PHASE_NS     = 5.5
export TDIC_CLOCK_HIGH_MARGIN  = 0.11
export TDIC_CLOCK_LOW_MARGIN   = 0.03
export TDIC_CLOCK_INSERTION_NS = 2.20
export TDIC_CLOCK_SKEW_NS      = 0.30
export TDIC_CLOCK_DUTY_ROUNDS  = 40
export TDIC_CLOCK_DUTY_TARGETS = 8

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
export PRE_GLOBAL_ROUTE_TCL  = $(FLOW_ROOT)/flow/fastroute.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_ROOT)/flow/antenna.tcl
export FILL_CELLS            = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8

# The stock repair on global routes buffered about 1,380 nets for two fanout
# violations, splitting nets of seven and eight loads that meet the limit of
# eight, and its setup pass added buffers to paths that met by 0.76 ns. Only
# hold is repaired there (flow/antenna.tcl), and the repair stage on the
# routed layout takes the limits on extracted wires.
export SKIP_INCREMENTAL_REPAIR = 1

# ----------------------------------------------------------------------------
# Repair on the routed layout
# ----------------------------------------------------------------------------
export TDIC_ECO_HOLD_MARGIN  = 0.08
export TDIC_ECO_LIMIT_MARGIN = 20
export TDIC_PORT_BUFFER      = sg13g2_buf_4
