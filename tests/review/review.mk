# ============================================================================
# review.mk : pointer table case counts and clock gate mutants
# ============================================================================

REVIEW_DIR     := $(BUILD)/review
REVIEW_OBJ     := $(REVIEW_DIR)/obj
REVIEW_PROBE   := tests/review/tdic_review_probe.sv
REVIEW_MUTANTS := p2_one_gate p3_no_init p3_no_drain
REVIEW_PATCHES ?= tests/review

# ----------------------------------------------------------------------------
# Bench with the probe bound in
# ----------------------------------------------------------------------------
.PHONY: review-build review-counts review-mutants

review-build: $(REVIEW_OBJ)/bench

$(REVIEW_OBJ)/bench: $(REVIEW_PROBE) $(TB_FILES) $(TB_RTL) $(DESIGN_JSON)
	@mkdir -p $(REVIEW_DIR)
	verilator $(TB_VFLAGS) --Mdir $(REVIEW_OBJ) $(addprefix -y ,$(TB_RTL_DIRS)) $(TB_RTL) $(TB_KIT_SRAM) $(TB_FILES) $(REVIEW_PROBE) \
	    -v $(TB_KIT_CELLS) > $(REVIEW_DIR)/verilate.log 2>&1 || { tail -20 $(REVIEW_DIR)/verilate.log; exit 1; }
	$(MAKE) -s -C $(REVIEW_OBJ) -f V$(TB_TOP).mk -j $(THREADS) OPT_FAST=-O1 OPT_GLOBAL=-O1 \
	    > $(REVIEW_DIR)/compile.log 2>&1 || { tail -20 $(REVIEW_DIR)/compile.log; exit 1; }

# ----------------------------------------------------------------------------
# Counts per run
# ----------------------------------------------------------------------------
# A run fails on the bench rule of tb.mk, on a missing or repeated REVIEW line,
# and where the probe's enabled edges differ from the lookup's gated clock edges.
REVIEW_TABLE := $(REVIEW_DIR)/counts.txt

review-counts: $(REVIEW_OBJ)/bench
	@test -n "$(TB_RUNS)" || { echo "$(DESIGN_JSON) lists no bench runs"; exit 1; }
	@fail=0; \
	printf '%-11s %-6s %10s %8s %10s %6s %5s %5s %6s %10s %11s\n' \
	    run bench edges P2 P2_exposed inits P3a P3b P3c P3c_exposed reset_inits > $(REVIEW_TABLE); \
	for run in $(TB_RUNS); do \
	    args=$$(echo $$run | tr ',' ' '); \
	    name=$$(echo $$run | sed 's/.*test=\([^,]*\).*/\1/'); \
	    log=$(REVIEW_DIR)/run.$$(echo $$run | tr -d '+' | tr '=' '-').log; \
	    $(REVIEW_OBJ)/bench $$args $(TB_PERIOD) > $$log 2>&1; \
	    if [ "$$(grep -v '^- \|^FIGURE \|^REVIEW ' $$log | grep -v '^\s*$$' | tail -1)" = "BENCH PASS" ] && \
	       ! grep -q 'BENCH FAIL\|%Error\|%Fatal' $$log; then \
	        bench=pass; \
	    else \
	        bench=FAIL; fail=1; echo "bench FAIL  $$run  ($$log)"; \
	    fi; \
	    if [ "$$(grep -c '^REVIEW ' $$log)" != 1 ]; then \
	        echo "no single REVIEW line  $$run  ($$log)"; fail=1; \
	        printf '%-11s %-6s %10s\n' $$name $$bench missing >> $(REVIEW_TABLE); \
	        continue; \
	    fi; \
	    line=$$(grep '^REVIEW ' $$log); \
	    get() { echo "$$line" | tr ' ' '\n' | sed -n "s/^$$1=//p"; }; \
	    if [ "$$(get edges)" != "$$(get lookup_edges)" ]; then \
	        echo "edge mismatch  $$run  edges $$(get edges), lookup clock $$(get lookup_edges)"; fail=1; \
	    fi; \
	    printf '%-11s %-6s %10s %8s %10s %6s %5s %5s %6s %10s %11s\n' $$name $$bench \
	        $$(get edges) $$(get p2) $$(get p2_exposed) $$(get inits) $$(get p3a) $$(get p3b) \
	        $$(get p3c) $$(get p3c_exposed) $$(get reset_inits) >> $(REVIEW_TABLE); \
	done; \
	cat $(REVIEW_TABLE); \
	echo "review counts: $$([ $$fail -eq 0 ] && echo PASS || echo FAIL)  ($(REVIEW_TABLE))"; \
	exit $$fail

# ----------------------------------------------------------------------------
# Mutants
# ----------------------------------------------------------------------------
# Each patch is applied to a copy of the RTL that DESIGN_JSON lists, and the
# plain bench is run on it. The target fails where a mutant passes all runs,
# and also where the patch does not apply or the copy does not build, because
# neither shows the bench catching anything.
review-mutants: $(addprefix review-mutant-,$(REVIEW_MUTANTS))

review-mutant-%: $(REVIEW_PATCHES)/%.patch
	@dir=$(abspath $(REVIEW_DIR))/mut/$*; \
	rm -rf $$dir && mkdir -p $$dir/rtl || exit 1; \
	python3 -c 'import json, os, shutil, sys; d = json.load(open(sys.argv[1])); \
	    d["files"] = [shutil.copy(f, sys.argv[2] + "/rtl/" + os.path.basename(f)) for f in d["files"]]; \
	    json.dump(d, open(sys.argv[2] + "/design.json", "w"), indent=2)' $(DESIGN_JSON) $$dir \
	    || { echo "mutant $*: RTL copy failed"; exit 1; }; \
	patch -s -p1 --fuzz=0 -d $$dir < $< || { echo "mutant $*: patch does not apply"; exit 1; }; \
	$(MAKE) --no-print-directory bench-build BUILD=$$dir DESIGN_JSON=$$dir/design.json \
	    || { echo "mutant $*: build failed"; exit 1; }; \
	$(MAKE) --no-print-directory bench BUILD=$$dir DESIGN_JSON=$$dir/design.json > $$dir/bench.txt 2>&1; \
	status=$$?; \
	if [ "$$(grep -c '^pass \|^FAIL ' $$dir/bench.txt)" != "$(words $(TB_RUNS))" ]; then \
	    cat $$dir/bench.txt; echo "mutant $*: not every run reported"; exit 1; \
	fi; \
	for log in $$(sed -n 's/^FAIL .*(\(.*\))$$/\1/p' $$dir/bench.txt); do \
	    echo "mutant $*  $$(basename $$log .log | sed 's/^run\.//')  $$(grep -m1 '^ERROR\|%Error\|%Fatal\|BENCH FAIL' $$log)"; \
	done | tee $$dir/caught.txt; \
	if [ $$status -eq 0 ]; then \
	    echo "mutant $*: every run passes, FAIL"; exit 1; \
	fi; \
	echo "mutant $*: caught in $$(grep -c '^FAIL ' $$dir/bench.txt) of $(words $(TB_RUNS)) runs"
