# ============================================================================
# timed.mk : rate switch on the routed netlist with routed delays
# ============================================================================

DESIGN_JSON   ?= design.json
TIMED_BUILD   ?= $(BUILD)/timed
TIMED_STAGE   ?= 6_final
TIMED_DB       = $(FLOW_RESULTS)/$(TIMED_STAGE).odb
TIMED_DEF      = $(FLOW_RESULTS)/$(TIMED_STAGE).def
TIMED_NETLIST ?= $(FLOW_RESULTS)/$(TIMED_STAGE).v
TIMED_POINTS   = $(TIMED_BUILD)/timed_points.svh
TIMED_TIMEOUT ?= 1800

# The first flop of each synchronizer takes an asynchronous input, so its
# timing check violations are counted but do not fail the run.
TIMED_ABSORB  := /meta_q

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------
# The nominal extraction is scaled by the same capacitance spread as the
# hand-off SPEFs, and timed with the libraries of the layout checks.
TIMED_CORNERS := slow fast
TIMED_SPEF     = $(TIMED_BUILD)/tdic_typ.spef

# ----------------------------------------------------------------------------
# Bench run
# ----------------------------------------------------------------------------
# The rate switch run as $(DESIGN_JSON) lists it, at the first clock's period.
# The bench samples core outputs at the CLK_FR falling edge, half a period
# after the core edge, so a change is accepted up to that half period less one
# 1 ps time step (5.592 ns at 11.186 ns) and can never reach the sample.
TIMED_PLUSARGS = $(shell python3 -c 'import json; d = json.load(open("$(DESIGN_JSON)")); \
    runs = [r for r in d["bench"]["plusargs"] if "test=rateswitch" in r]; \
    period = d["clocks"][0]["period_ns"]; \
    print(runs[0] if runs else "", "+period_ns=%g" % period, "+output_window_ns=%.3f" % (period / 2 - 0.001))')

TIMED_BENCH = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["bench"]["files"]))')

# The clock unit of the design's RTL list, whose generator flops the probes name
TIMED_CLOCKS_RTL = $(shell python3 -c 'import json; \
    print(" ".join(f for f in json.load(open("$(DESIGN_JSON)"))["files"] if f.split("/")[-1] == "tdic_clocks.v"))')

.PHONY: timed-rateswitch timed-clean

# ----------------------------------------------------------------------------
# Parasitics and delays
# ----------------------------------------------------------------------------
$(TIMED_SPEF): $(TIMED_DEF) signoff/scripts/extract.tcl
	mkdir -p $(@D)
	set -o pipefail; CHECK_PLATFORM=$(CHECK_PLATFORM) CHECK_DEF=$(abspath $(TIMED_DEF)) CHECK_SPEF=$(abspath $@) \
	    timeout $(TIMED_TIMEOUT) $(CHECK_TIMER) signoff/scripts/extract.tcl 2>&1 | \
	    tee $(TIMED_BUILD)/extract.log | grep '^extract:' || { rm -f $@; exit 1; }

$(TIMED_BUILD)/%/tdic.spef: $(TIMED_SPEF) handoff/corner_spef.py
	mkdir -p $(@D)
	python3 handoff/corner_spef.py --nominal $< --factor $(HANDOFF_CAP_$*) --out $@

# The bench launches its inputs on the port clock, where the neighbours'
# clock arrives with the registers' mean latency. The second SDF adds that
# latency to each wire from a branch or AHB input port.
$(TIMED_BUILD)/%/tdic.sdf $(TIMED_BUILD)/%/ports.sdf &: $(TIMED_BUILD)/%/tdic.spef $(TIMED_DB) \
                                                       tests/timed/write_sdf.tcl tests/timed/port_delays.py
	TIMED_ROOT=$(CURDIR) TIMED_LIBS="$(CHECK_LIBS_$*)" TIMED_DB=$(abspath $(TIMED_DB)) \
	    TIMED_SPEF=$(abspath $(TIMED_BUILD)/$*/tdic.spef) TIMED_SDF=$(abspath $(TIMED_BUILD)/$*/tdic.sdf) \
	    timeout $(TIMED_TIMEOUT) $(CHECK_TIMER) tests/timed/write_sdf.tcl > $(TIMED_BUILD)/$*/write_sdf.log 2>&1 || \
	    { grep 'write_sdf:' $(TIMED_BUILD)/$*/write_sdf.log; tail -3 $(TIMED_BUILD)/$*/write_sdf.log; \
	      rm -f $(TIMED_BUILD)/$*/tdic.sdf; exit 1; }
	python3 tests/timed/port_delays.py --sdf $(TIMED_BUILD)/$*/tdic.sdf --log $(TIMED_BUILD)/$*/write_sdf.log \
	    --out $(TIMED_BUILD)/$*/ports.sdf > $(TIMED_BUILD)/$*/port_delays.txt

.SECONDARY: $(TIMED_SPEF) $(foreach corner,$(TIMED_CORNERS),$(TIMED_BUILD)/$(corner)/tdic.spef \
            $(TIMED_BUILD)/$(corner)/tdic.sdf $(TIMED_BUILD)/$(corner)/ports.sdf)

# ----------------------------------------------------------------------------
# Probes
# ----------------------------------------------------------------------------
$(TIMED_POINTS): $(TIMED_NETLIST) $(TIMED_CLOCKS_RTL) tests/timed/probe_points.py
	mkdir -p $(@D)
	python3 tests/timed/probe_points.py --netlist $(TIMED_NETLIST) --rtl $(TIMED_CLOCKS_RTL) \
	    --scope tdic_tb.dut --out $@ > $(TIMED_BUILD)/probe_points.txt || { cat $(TIMED_BUILD)/probe_points.txt; exit 1; }

# ----------------------------------------------------------------------------
# Simulation, one corner
# ----------------------------------------------------------------------------
# The SRAM model is read without FUNCTIONAL, so that its clock-to-output
# delay and checks take the SDF values.
timed-rateswitch-%: SIM_TOPS        = tdic_tb timed_top
timed-rateswitch-%: SIM_SEED        = 1
timed-rateswitch-%: SIM_INCLUDES    = $(TIMED_BUILD)
timed-rateswitch-%: SIM_SOURCES     = $(TIMED_BENCH) tests/timed/phase_monitor.sv tests/timed/timed_top.sv \
                                      $(TIMED_NETLIST) $(SCAN_SRAM)
timed-rateswitch-%: SIM_LIBRARIES   = $(CHECK_SIM_CELLS)
timed-rateswitch-%: SIM_SDF_SCOPE   = tdic_tb.dut
timed-rateswitch-%: SIM_SDF_FILES   = $(TIMED_BUILD)/$*/tdic.sdf $(TIMED_BUILD)/$*/ports.sdf
timed-rateswitch-%: SIM_VIOLATION_REPORT = $(TIMED_BUILD)/$*/violations.txt

timed-rateswitch-%: $(TIMED_BUILD)/%/tdic.sdf $(TIMED_BUILD)/%/ports.sdf $(TIMED_POINTS)
	@test -n "$(word 1,$(TIMED_PLUSARGS))" || { echo "timed-rateswitch: FAIL $(DESIGN_JSON) has no rateswitch run"; exit 1; }
	@rm -f $(TIMED_BUILD)/$*/sim.log $(TIMED_BUILD)/$*/violations.txt $(TIMED_BUILD)/$*/status \
	    $(TIMED_BUILD)/$*/annotation.txt $(TIMED_BUILD)/$*/annotation_status
	@timeout $(TIMED_TIMEOUT) $(SIM_TIMED_RUN) $(TIMED_PLUSARGS) +phase_limit_ns=$(CHECK_PHASE_NS) \
	    > $(TIMED_BUILD)/$*/sim.log 2>&1; echo $$? > $(TIMED_BUILD)/$*/status
	@armed=$$(sed -n 's/^TIMED ARMED at \([0-9.]*\) ns$$/\1/p' $(TIMED_BUILD)/$*/sim.log); \
	$(SIM_TIMED_CHECK) --log $(TIMED_BUILD)/$*/sim.log --violations $(TIMED_BUILD)/$*/violations.txt \
	    --netlist $(TIMED_NETLIST) --layout-sdf $(TIMED_BUILD)/$*/tdic.sdf --extra-sdf $(TIMED_BUILD)/$*/ports.sdf \
	    --after $${armed:-0} --absorb '$(TIMED_ABSORB)' > $(TIMED_BUILD)/$*/annotation.txt; \
	echo $$? > $(TIMED_BUILD)/$*/annotation_status
	@python3 tests/timed/timed_check.py --corner $* --log $(TIMED_BUILD)/$*/sim.log \
	    --status $$(cat $(TIMED_BUILD)/$*/status) --points $(TIMED_POINTS) --limit $(CHECK_PHASE_NS) \
	    --annotation $(TIMED_BUILD)/$*/annotation.txt --annotation-status $$(cat $(TIMED_BUILD)/$*/annotation_status) | \
	    tee $(TIMED_BUILD)/$*/verdict.txt; exit $${PIPESTATUS[0]}

# ----------------------------------------------------------------------------
# Both corners, each run even after a failure
# ----------------------------------------------------------------------------
timed-rateswitch:
	@status=0; \
	for corner in $(TIMED_CORNERS); do \
	    $(MAKE) --no-print-directory timed-rateswitch-$$corner || status=1; \
	done; \
	exit $$status

timed-clean:
	rm -rf $(TIMED_BUILD)
