# ============================================================================
# eqcheck.mk : equivalence of the flow netlists against the RTL
# ============================================================================

DESIGN_JSON ?= design.json
EQ_EXE     ?= eqcheck
EQ_THREADS ?= 4
EQ_BUDGET  ?= 540
EQ_WORK    ?= $(BUILD)/eqcheck
EQ_STAGE   ?= 3_place
EQ_JOB     := tools/eqcheck_job.yaml.in
# The reference: the RTL list of the design description
EQ_RTL     ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
# Synthesis stages that guide the search, used where they exist
EQ_HINTS   ?= $(FLOW_SYNTH)/stages
EQ_LIBS     = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
              $(FLOW_SRAM_LIB_DIR)/RM_IHPSG13_1P_2048x64_c2_bm_bist_slow_1p08V_125C.lib

.PHONY: equivalence-synth equivalence-change equivalence-flow equivalence-netlist

# ----------------------------------------------------------------------------
# One check: reference, netlist, job, run
# ----------------------------------------------------------------------------
# eqcheck refuses a path through a symbolic link and inputs in its own
# folder, so every path is resolved first (build/ is a link) and the inputs
# go to in/ below the working folder. The scan outputs carry the chains in
# the layout netlist and are tied low in the RTL, so both sides lose them.
# The synthesis stages only guide the search, which takes longer without
# them. A time-out, no answer (exit 2) or a refused input fails like a
# difference.
# The layout deals the flip-flops of a gated register out among its alike
# gates, which the search can't pair with the RTL's slices. The copy given to
# it has each such flip-flop's clock put back on its own gate, once the two
# gates are shown to take the same clock, enable and test enable
# (signoff/scripts/regroup_undo.py).
define eq_run
	@set -e;$(if $(strip $(EQ_RTL)),, echo "eqcheck: no RTL files in $(DESIGN_JSON)"; exit 1;) \
	dir=$$(realpath -m $(EQ_WORK)/$(1)); \
	rm -rf $$dir; \
	mkdir -p $$dir/in; \
	start=$$(date +%s); \
	\
	$(SYNTH_EXE) ref --top tdic $(addprefix --lib ,$(EQ_LIBS)) --remove-port scan_out --threads $(EQ_THREADS) \
	    -o $$dir/in/reference.v --findings $$dir/in/reference.found $(abspath $(EQ_RTL)) \
	    > $$dir/reference.log 2>&1 || { tail -5 $$dir/reference.log; exit 1; }; \
	\
	sed -z -e 's/,\s*scan_out\s*);/);/' -e 's/output \[7:0\] scan_out;/wire [7:0] scan_out;/' \
	    $(2) > $$dir/in/netlist.v; \
	grep -q 'wire \[7:0\] scan_out;' $$dir/in/netlist.v || { echo "eqcheck: scan_out not found in $(2)"; exit 1; }; \
	python3 $(CURDIR)/signoff/scripts/regroup_undo.py --netlist $$dir/in/netlist.v --out $$dir/in/netlist.v \
	    --report $$dir/regroup.txt; \
	\
	hints=; \
	if [ -f $(EQ_HINTS)/hints.lec ]; then \
	    cp -r $(EQ_HINTS) $$dir/in/stages; \
	    hints="'in/stages'"; \
	fi; \
	libs=$$(realpath $(EQ_LIBS) | sed "s/.*/'&'/" | paste -sd, | sed 's/,/, /g'); \
	sed -e "s|@LIBERTY@|$$libs|" -e "s|@HINTS@|$$hints|" -e 's|@BUDGET@|$(EQ_BUDGET)|' \
	    -e 's|@THREADS@|$(EQ_THREADS)|' $(EQ_JOB) > $$dir/job.yaml; \
	\
	cd $$dir; \
	rc=0; \
	timeout -k 30 $$(( $(EQ_BUDGET) + 60 )) $(EQ_EXE) --config job.yaml > eqcheck.out 2>&1 || rc=$$?; \
	grep -h 'Verdict:' eqcheck.out || tail -5 eqcheck.out; \
	echo "eqcheck: $(1) exit $$rc after $$(( $$(date +%s) - start )) s" | tee summary.txt; \
	[ $$rc -eq 0 ] && grep -q '"verdict":"EQUIVALENT"' report.json
endef

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
# The synthesized and placed netlists are those of the routed base, so they
# are proved against the base RTL that the flow synthesizes (FLOW_RTL, the
# RTL with the read turn change taken back). The base netlist with the change
# is proved against the RTL itself (equivalence-change), as the final netlist
# is by the sign-off and by equivalence-netlist.
equivalence-synth equivalence-flow: EQ_RTL = $(FLOW_RTL)

equivalence-synth: synth
	$(call eq_run,synth,$(FLOW_SYNTH)/1_2_yosys.v)

equivalence-change: change
	$(call eq_run,change,$(abspath $(FLOW_RESULTS))/1_2_yosys_change.v)

equivalence-flow: place
	mkdir -p $(EQ_WORK)
	FLOW_DB=$(abspath $(FLOW_RESULTS))/$(EQ_STAGE).odb FLOW_NETLIST=$(abspath $(EQ_WORK))/$(EQ_STAGE).v \
	    $(PNR_RUN) flow/write_netlist.tcl > $(EQ_WORK)/$(EQ_STAGE)_netlist.log 2>&1
	$(call eq_run,$(EQ_STAGE),$(abspath $(EQ_WORK))/$(EQ_STAGE).v)

# Any netlist of the design, for example one edited by hand: make
# equivalence-netlist EQ_NETLIST=file. The SRAM views are named in flow.mk,
# which is read after this file, so the list is expanded when the rule runs
# (in a new BUILD the views are made, not missed).
.SECONDEXPANSION:
equivalence-netlist: $$(FLOW_SRAM_LIBS)
	test -f "$(EQ_NETLIST)"
	$(call eq_run,netlist,$(abspath $(EQ_NETLIST)))
