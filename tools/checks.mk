# ============================================================================
# checks.mk : timer and simulator commands of the layout checks
# ============================================================================

# ----------------------------------------------------------------------------
# Timer
# ----------------------------------------------------------------------------
CHECK_TIMER = $(PNR_EXE) -no_init -threads $(CHECK_THREADS) -exit

# ----------------------------------------------------------------------------
# Workload on the netlist
# ----------------------------------------------------------------------------
# The bench states no time unit, so one is given. Flops get a small
# clock-to-output delay, so that a flop behind a deeper branch of the clock
# tree cannot take the value that its neighbour loaded on the same edge.
CHECK_SIM = $(SIM_EXE) sim --top tdic_tb --top power_window --timescale 1ns/1ps --seed 1 \
    --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) \
    -DFUNCTIONAL -sdf tdic_tb.dut=tests/scan/clock_to_q.sdf \
    $(CHECK_SIM_SOURCES) -v $(CHECK_SIM_CELLS)

# Activity of the block into a SAIF file, from a time in ns to the end of the
# run. The run counts in picoseconds.
CHECK_SIM_ACTIVITY = --activity $(1) --activity-scope tdic_tb.dut --activity-from $$(( $(2) * 1000 ))
