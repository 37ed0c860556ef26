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
