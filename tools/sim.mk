# ============================================================================
# sim.mk : simulator commands for the netlist and reset checks
# ============================================================================

SIM_EXE     ?= poppy
SIM_THREADS ?= 4

# ----------------------------------------------------------------------------
# Four-state run, compiled and run in one step
# ----------------------------------------------------------------------------
# Each target sets SIM_TOP, SIM_SOURCES, SIM_LIBRARIES, SIM_INCLUDES,
# SIM_DEFINES and SIM_SEED, and SIM_SDF_SCOPE with SIM_SDF_FILE where flops
# need a clock-to-output delay. The run exits non-zero on $error.
SIM_RUN = $(SIM_EXE) sim --top $(SIM_TOP) --seed $(SIM_SEED) \
    --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) \
    $(addprefix -D,$(SIM_DEFINES)) $(addprefix -I,$(SIM_INCLUDES)) \
    $(if $(SIM_SDF_FILE),-sdf $(SIM_SDF_SCOPE)=$(SIM_SDF_FILE)) \
    $(SIM_SOURCES) $(addprefix -v ,$(SIM_LIBRARIES))

# ----------------------------------------------------------------------------
# Timed run with SDF delays
# ----------------------------------------------------------------------------
# Each target sets SIM_TOPS, SIM_SOURCES, SIM_LIBRARIES, SIM_INCLUDES,
# SIM_SEED, SIM_SDF_SCOPE, SIM_SDF_FILES and SIM_VIOLATION_REPORT. Later SDF
# files add to earlier ones. Wires into the scope's output ports are timed
# too. Timing check violations go to the report and leave values alone.
SIM_TIMED_RUN = $(SIM_EXE) sim $(addprefix --top ,$(SIM_TOPS)) --timescale 1ns/1ps --seed $(SIM_SEED) \
    --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) \
    $(foreach file,$(SIM_SDF_FILES),-sdf max:$(SIM_SDF_SCOPE)=$(file)) -sdf_port_wires \
    -tchk_report $(SIM_VIOLATION_REPORT) $(addprefix -I,$(SIM_INCLUDES)) \
    $(SIM_SOURCES) $(addprefix -v ,$(SIM_LIBRARIES))

# Annotation and timing check summary of a timed run. It fails on a cell,
# path, wire or check left out, and on a violation after a given time.
SIM_TIMED_CHECK = python3 tools/sim_annotation.py
