# ============================================================================
# checks.mk : clock, power, layer, antenna and spare checks of the layout
# ============================================================================

DESIGN_JSON    ?= design.json
CHECK_WORK     ?= $(BUILD)/checks
CHECK_STAGE    ?= 6_final
CHECK_THREADS  ?= 4
CHECK_PYTHON   ?= $(or $(PYTHON_EXE),python3)
CHECK_PLATFORM  = $(FLOW_HOME)/platforms/ihp-sg13g2
CHECK_SRAM     := RM_IHPSG13_1P_2048x64_c2_bm_bist

CHECK_DEF      ?= $(FLOW_RESULTS)/$(CHECK_STAGE).def
CHECK_GDS      ?= $(FLOW_RESULTS)/$(CHECK_STAGE).gds
CHECK_NETLIST  ?= $(FLOW_RESULTS)/$(CHECK_STAGE).v
CHECK_SPEF      = $(CHECK_WORK)/$(CHECK_STAGE).spef

# ----------------------------------------------------------------------------
# Limits
# ----------------------------------------------------------------------------
CHECK_INSERTION_NS := 3.0
CHECK_SKEW_NS      := 0.6
CHECK_PHASE_NS     := 5.5
# Release 1.4 goals at slow on the sign-off basis: insertion 0.10 ns under
# the limit for the spread between layouts, and a shortest phase no worse
# than release 1.3.1's on the same basis (run r50)
CHECK_INSERTION_GOAL_NS := 2.90
CHECK_PHASE_GOAL_NS     := 5.535
# Figures of the release that a change starts from, printed beside its own
CHECK_INSERTION_BEFORE_NS ?=
CHECK_PHASE_BEFORE_NS     ?=
CHECK_IDLE_PCT     := 15

# Release 1.2 draws at most 0.85 times release 1.1's standard-cell power in
# the load window, measured by this script on the 1.1 layout (run r26).
CHECK_POWER_BASELINE_MW := 39.222
CHECK_POWER_GOAL        := 0.85

# ----------------------------------------------------------------------------
# Corners and modes
# ----------------------------------------------------------------------------
CHECK_CORNERS      := slow typ fast
CHECK_LIBS_slow     = $(CHECK_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                      $(CHECK_PLATFORM)/lib/$(CHECK_SRAM)_slow_1p08V_125C.lib
CHECK_LIBS_typ      = $(CHECK_PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                      $(CHECK_PLATFORM)/lib/$(CHECK_SRAM)_typ_1p20V_25C.lib
CHECK_LIBS_fast     = $(CHECK_PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                      $(CHECK_PLATFORM)/lib/$(CHECK_SRAM)_fast_1p32V_m55C.lib

CHECK_MODES        := func_fr func_hr
CHECK_SDC_func_fr  := constraints/tdic_func_fr.sdc
CHECK_SDC_func_hr  := constraints/tdic_func_hr.sdc
CHECK_POWER_MODE   := func_fr
CHECK_POWER_CORNER := typ

CHECK_ENV = CHECK_ROOT=$(CURDIR) CHECK_PLATFORM=$(CHECK_PLATFORM) CHECK_SRAM=$(CHECK_SRAM) \
            CHECK_DEF=$(abspath $(CHECK_DEF)) CHECK_SPEF=$(abspath $(CHECK_SPEF))

.PHONY: own-checks clock-report power-ratio power-goal tm2-check antenna-strict spare-report spare-pair-planted

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# One extraction with the kit's nominal rules serves every corner.
$(CHECK_SPEF): $(CHECK_DEF)
	mkdir -p $(@D)
	set -o pipefail; $(CHECK_ENV) $(CHECK_TIMER) signoff/scripts/extract.tcl 2>&1 | \
	    tee $(CHECK_WORK)/$(CHECK_STAGE)_extract.log | grep '^extract:'

# ----------------------------------------------------------------------------
# Clock insertion, skew and phases
# ----------------------------------------------------------------------------
# Each corner is timed on the parasitics that the sign-off gives it: the
# nominal extraction with every capacitance scaled by 1.12 at slow (maximum
# RC) and 0.88 at fast (minimum RC), as its SPEF units state.
CHECK_CLOCK = $(CHECK_WORK)/clock/$(CHECK_STAGE)
CHECK_CAP_slow := 1.12
CHECK_CAP_typ  := 1
CHECK_CAP_fast := 0.88
CHECK_RC_slow  := maximum RC
CHECK_RC_typ   := nominal RC
CHECK_RC_fast  := minimum RC

$(CHECK_WORK)/$(CHECK_STAGE)_%.spef: $(CHECK_SPEF)
	sed 's/^\*C_UNIT 1 PF$$/*C_UNIT $(CHECK_CAP_$*) PF/' $< > $@.part
	test "$$(grep -c '^\*C_UNIT $(CHECK_CAP_$*) PF$$' $@.part)" = 1 || { echo "clock-report: FAIL no capacitance unit in $<"; exit 1; }
	mv $@.part $@

clock-report: $(CHECK_CORNERS:%=$(CHECK_WORK)/$(CHECK_STAGE)_%.spef)
	rm -rf $(CHECK_CLOCK)
	mkdir -p $(CHECK_CLOCK)
	@$(foreach mode,$(CHECK_MODES),$(foreach corner,$(CHECK_CORNERS),\
	    echo "clock-report: $(mode) at $(corner)"; \
	    $(CHECK_ENV) CHECK_MODE=$(mode) CHECK_CORNER=$(corner) CHECK_SDC=$(CHECK_SDC_$(mode)) \
	    CHECK_SPEF=$(abspath $(CHECK_WORK)/$(CHECK_STAGE)_$(corner).spef) CHECK_PARASITICS="$(CHECK_RC_$(corner))" \
	    CHECK_LIBS="$(CHECK_LIBS_$(corner))" CHECK_CLOCK_PORT=clk_fr CHECK_CLOCKS='^CLK_(FR|HR)' CHECK_GENERATOR='^u_clocks/(toggle_q|sw_(fr|hr)_q[12])' \
	    CHECK_INSERTION_NS=$(CHECK_INSERTION_NS) CHECK_SKEW_NS=$(CHECK_SKEW_NS) CHECK_PHASE_NS=$(CHECK_PHASE_NS) \
	    CHECK_ROW=$(abspath $(CHECK_CLOCK))/$(mode)_$(corner).tsv CHECK_STAGES=$(abspath $(CHECK_CLOCK))/stages_$(mode)_$(corner).txt \
	    $(CHECK_TIMER) signoff/scripts/clock_report.tcl > $(CHECK_CLOCK)/$(mode)_$(corner).log 2>&1 || \
	    grep 'clock_report: FAIL' $(CHECK_CLOCK)/$(mode)_$(corner).log || tail -5 $(CHECK_CLOCK)/$(mode)_$(corner).log;))
	@{ echo "Parasitics: slow maximum RC (capacitance x $(CHECK_CAP_slow)), typ nominal, fast minimum RC (x $(CHECK_CAP_fast))"; \
	   echo "Latency: from the clk_fr pin under the modes' derates, the driving cell's delay left out and its slew kept"; \
	   echo "Insertion: latest rising arrival, late derate. Skew: spread of arrivals under that one derate"; } | \
	    tee $(CHECK_CLOCK)/clock_report.txt
	python3 signoff/scripts/clock_table.py --rows $(CHECK_CLOCK)/*.tsv \
	    --modes $(CHECK_MODES) --corners $(CHECK_CORNERS) \
	    --insertion $(CHECK_INSERTION_NS) --skew $(CHECK_SKEW_NS) --phase $(CHECK_PHASE_NS) \
	    --insertion-goal $(CHECK_INSERTION_GOAL_NS) --phase-goal $(CHECK_PHASE_GOAL_NS) \
	    $(if $(CHECK_INSERTION_BEFORE_NS),--insertion-before $(CHECK_INSERTION_BEFORE_NS)) \
	    $(if $(CHECK_PHASE_BEFORE_NS),--phase-before $(CHECK_PHASE_BEFORE_NS)) | \
	    tee -a $(CHECK_CLOCK)/clock_report.txt; exit $${PIPESTATUS[0]}

# ----------------------------------------------------------------------------
# Idle against full-load power
# ----------------------------------------------------------------------------
# The workload run of the bench, with the period of the first clock
CHECK_WORKLOAD = $(shell python3 -c 'import json; d = json.load(open("$(DESIGN_JSON)")); \
    runs = [r for r in d["bench"]["plusargs"] if "test=workload" in r]; \
    print(runs[0] if runs else "", "+period_ns=%g" % d["clocks"][0]["period_ns"])')

CHECK_SIM_SOURCES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["bench"]["files"]))') \
                    signoff/scripts/power_window.sv $(CHECK_NETLIST) \
                    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/$(CHECK_SRAM).v \
                    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
CHECK_SIM_CELLS   = $(CHECK_PLATFORM)/verilog/sg13g2_stdcell.v

CHECK_POWER = $(CHECK_WORK)/power/$(CHECK_STAGE)

# Each window also gets its standard-cell power by unit and group (load_units.txt,
# idle_units.txt). The ratio is decided first, and a breakdown that does not
# add up fails the target after it.
power-ratio: $(CHECK_SPEF) $(CHECK_NETLIST)
	rm -rf $(CHECK_POWER)
	mkdir -p $(CHECK_POWER)
	@test -n "$(word 1,$(CHECK_WORKLOAD))" || { echo "power-ratio: FAIL $(DESIGN_JSON) has no workload run"; exit 1; }
	$(CHECK_SIM) $(CHECK_WORKLOAD) > $(CHECK_POWER)/full.log 2>&1 || { tail -5 $(CHECK_POWER)/full.log; exit 1; }
	python3 signoff/scripts/power_ratio.py figures --log $(CHECK_POWER)/full.log > $(CHECK_POWER)/windows.txt || \
	    { cat $(CHECK_POWER)/windows.txt; exit 1; }
	while read window start end; do \
	    echo "power-ratio: $$window window, $$start to $$end ns"; \
	    $(CHECK_SIM) $(CHECK_WORKLOAD) +window_close_ns=$$end \
	        $(call CHECK_SIM_ACTIVITY,$(CHECK_POWER)/$$window.saif,$$start) \
	        > $(CHECK_POWER)/$$window.log 2>&1 || { tail -5 $(CHECK_POWER)/$$window.log; exit 1; }; \
	    grep -q '^POWER WINDOW closed' $(CHECK_POWER)/$$window.log || \
	        { echo "power-ratio: FAIL the $$window run ended before its window closed"; exit 1; }; \
	    python3 signoff/scripts/power_ratio.py activity --saif $(CHECK_POWER)/$$window.saif \
	        --scope tdic_tb/dut --out $(CHECK_POWER)/$$window.tsv || exit 1; \
	    $(CHECK_ENV) CHECK_SDC=$(CHECK_SDC_$(CHECK_POWER_MODE)) CHECK_LIBS="$(CHECK_LIBS_$(CHECK_POWER_CORNER))" \
	        CHECK_ACTIVITY=$(abspath $(CHECK_POWER))/$$window.tsv CHECK_RESULT=$(abspath $(CHECK_POWER))/$$window.txt \
	        CHECK_INSTANCES=$(abspath $(CHECK_POWER))/$${window}_instances.tsv \
	        $(CHECK_TIMER) signoff/scripts/power_report.tcl > $(CHECK_POWER)/$${window}_power.log 2>&1 || \
	        { tail -5 $(CHECK_POWER)/$${window}_power.log; exit 1; }; \
	done < $(CHECK_POWER)/windows.txt
	python3 signoff/scripts/power_ratio.py ratio --load $(CHECK_POWER)/load.txt --idle $(CHECK_POWER)/idle.txt \
	    --limit $(CHECK_IDLE_PCT) | tee $(CHECK_POWER)/power_ratio.txt; status=$${PIPESTATUS[0]}; \
	for window in load idle; do \
	    python3 signoff/scripts/power_units.py --window $$window --power $(CHECK_POWER)/$$window.txt \
	        --instances $(CHECK_POWER)/$${window}_instances.tsv --out $(CHECK_POWER)/$${window}_units.txt || status=1; \
	done; \
	exit $$status

# Against the baseline, from the windows of the last power-ratio run
power-goal:
	@test -f $(CHECK_POWER)/load.txt || { echo "power-goal: FAIL no load window; make power-ratio first"; exit 1; }
	python3 signoff/scripts/power_ratio.py goal --load $(CHECK_POWER)/load.txt \
	    --baseline $(CHECK_POWER_BASELINE_MW) --ratio $(CHECK_POWER_GOAL) | tee $(CHECK_POWER)/power_goal.txt; \
	exit $${PIPESTATUS[0]}

# ----------------------------------------------------------------------------
# Layers of the GDS
# ----------------------------------------------------------------------------
tm2-check: $(CHECK_GDS)
	mkdir -p $(CHECK_WORK)
	set -o pipefail; $(CHECK_PYTHON) signoff/scripts/tm2_check.py --gds $(CHECK_GDS) --map $(CHECK_PLATFORM)/sg13g2.map | \
	    tee $(CHECK_WORK)/tm2_check_$(CHECK_STAGE).txt

# ----------------------------------------------------------------------------
# Antenna rules with each diode counted from the metal that joins it
# ----------------------------------------------------------------------------
# The kit's antenna deck, made stricter at run time (signoff/scripts/
# antenna_strict.py): a gate whose driver only a higher metal joins is held
# to the limits without a diode on the lower metals. It reads the whole GDS
# in about 20 minutes on one thread.
CHECK_ANTENNA = $(CHECK_WORK)/antenna/$(CHECK_STAGE)

antenna-strict: $(CHECK_GDS)
	rm -rf $(CHECK_ANTENNA)
	mkdir -p $(CHECK_ANTENNA)
	set -o pipefail; $(CHECK_PYTHON) signoff/scripts/antenna_strict.py --gds $(CHECK_GDS) --top tdic \
	    --work $(CHECK_ANTENNA) --threads $(CHECK_THREADS) | tee $(CHECK_ANTENNA)/antenna_strict.txt

# ----------------------------------------------------------------------------
# Spare groups and revision tie pairs
# ----------------------------------------------------------------------------
# The GDS keeps no instance names, so a spare is found there by its cell,
# origin and orientation.
# A metal change names the spares that it put to use in CHECK_SPARE_USED.
# The revision ties take their levels from the RTL of the design description.
CHECK_SPARE          = $(CHECK_WORK)/spare
CHECK_SPARE_REACH_UM := 200
CHECK_SPARE_PAIR_UM  := 20
CHECK_SPARE_USED     ?=
CHECK_SPARE_RTL      ?= $(filter %/tdic_revision.v,$(shell python3 -c 'import json; \
                            print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))'))
CHECK_SPARE_ARGS      = --gds $(CHECK_GDS) --rtl $(CHECK_SPARE_RTL) \
    --lef $(CHECK_PLATFORM)/lef/sg13g2_stdcell.lef --lef $(CHECK_PLATFORM)/lef/$(CHECK_SRAM).lef \
    --limit $(CHECK_SPARE_REACH_UM) --pair-limit $(CHECK_SPARE_PAIR_UM)

spare-report: $(CHECK_DEF) $(CHECK_NETLIST) $(CHECK_GDS) $(CHECK_SPARE_USED) $(CHECK_SPARE_RTL)
	mkdir -p $(CHECK_SPARE)
	$(CHECK_PYTHON) signoff/scripts/spare_report.py --def $(CHECK_DEF) --netlist $(CHECK_NETLIST) $(CHECK_SPARE_ARGS) \
	    $(if $(CHECK_SPARE_USED),--used $(CHECK_SPARE_USED)) --report $(CHECK_SPARE)/spare_report_$(CHECK_STAGE).txt

# Planted case: a copy of the DEF and netlist in which one free revision
# partner has the cell of its tie. The pairs must be in order before the plant.
CHECK_SPARE_PLANT := $(CHECK_SPARE)/pair_equal
CHECK_SPARE_PAIR  := minor3

spare-pair-planted: $(CHECK_DEF) $(CHECK_NETLIST) $(CHECK_GDS) $(CHECK_SPARE_USED) $(CHECK_SPARE_RTL)
	rm -rf $(CHECK_SPARE_PLANT)
	mkdir -p $(CHECK_SPARE_PLANT)
	$(CHECK_PYTHON) signoff/scripts/spare_report.py --def $(CHECK_DEF) --netlist $(CHECK_NETLIST) $(CHECK_SPARE_ARGS) \
	    $(if $(CHECK_SPARE_USED),--used $(CHECK_SPARE_USED)) > $(CHECK_SPARE_PLANT)/clean.log 2>&1 || true
	grep -E '^(PASS|FAIL)  revision ' $(CHECK_SPARE_PLANT)/clean.log || tail -3 $(CHECK_SPARE_PLANT)/clean.log
	@grep -q '^PASS  revision ' $(CHECK_SPARE_PLANT)/clean.log || \
	    { echo "spare-pair-planted: FAIL the revision pairs are not in order before the plant"; exit 1; }
	cp $(CHECK_DEF) $(CHECK_SPARE_PLANT)/planted.def
	cp $(CHECK_NETLIST) $(CHECK_SPARE_PLANT)/planted.v
	python3 tests/faults/revision_pair_equal.py $(CHECK_SPARE_PLANT)/planted.def \
	    --netlist $(CHECK_SPARE_PLANT)/planted.v --pair $(CHECK_SPARE_PAIR)
	! $(CHECK_PYTHON) signoff/scripts/spare_report.py --def $(CHECK_SPARE_PLANT)/planted.def \
	    --netlist $(CHECK_SPARE_PLANT)/planted.v $(CHECK_SPARE_ARGS) $(if $(CHECK_SPARE_USED),--used $(CHECK_SPARE_USED)) \
	    > $(CHECK_SPARE_PLANT)/planted.log 2>&1
	grep -E '^$(CHECK_SPARE_PAIR) .*tie and partner both' $(CHECK_SPARE_PLANT)/planted.log
	grep '^FAIL  revision ' $(CHECK_SPARE_PLANT)/planted.log
	grep -q '^spare-report: FAIL' $(CHECK_SPARE_PLANT)/planted.log
	@echo "spare-pair-planted: PASS, the equal pair $(CHECK_SPARE_PAIR) caught"

# ----------------------------------------------------------------------------
# All of them, each run even after a failure
# ----------------------------------------------------------------------------
own-checks:
	status=0; \
	for target in clock-report power-ratio power-goal tm2-check antenna-strict spare-report; do \
	    $(MAKE) --no-print-directory $$target || status=1; \
	done; \
	exit $$status
