# ============================================================================
# spare_used.mk : spare report of a metal change, planted faults
# ============================================================================

# CHECK_DEF, CHECK_NETLIST and CHECK_GDS name the changed layout and
# CHECK_SPARE_USED its list. The report must first find the listed spares and
# revision bits in order on the layout as it is. A copy of the DEF and the
# netlist then moves the list's first revision bit back onto its old tie, and
# another swaps the nets of two pins of the list's first spare.
SPARE_USED_DIR    = $(CHECK_WORK)/spare_used_plant
SPARE_USED_PLANTS = revision wiring
SPARE_USED_TIE    = $(if $(CHECK_SPARE_USED),$(shell awk '$$1 == "revision" {print $$2; exit}' $(CHECK_SPARE_USED)))
SPARE_USED_NET    = $(if $(CHECK_SPARE_USED),$(shell awk '$$1 == "revision" {print $$4; exit}' $(CHECK_SPARE_USED)))
SPARE_USED_SPARE  = $(if $(CHECK_SPARE_USED),$(shell awk '$$1 == "spare" {print $$2; exit}' $(CHECK_SPARE_USED)))

SPARE_REPORT_SAYS_revision = old tie still on $(SPARE_USED_NET)
SPARE_REPORT_SAYS_wiring   = not as listed ($(SPARE_USED_SPARE)
SPARE_REPORT_ITEM_revision = revision
SPARE_REPORT_ITEM_wiring   = used

.PHONY: spare-used-planted spare-used-ready

spare-used-planted: $(addprefix spare-used-planted-,$(SPARE_USED_PLANTS))
	@echo "spare-used-planted: PASS, every planted breach of the list caught"

spare-used-ready: $(if $(CHECK_SPARE_USED),$(CHECK_DEF) $(CHECK_NETLIST) $(CHECK_GDS))
	@test -n "$(CHECK_SPARE_USED)" || \
	    { echo "spare-used-planted: FAIL CHECK_SPARE_USED must name the change's list"; exit 1; }
	@test -n "$(SPARE_USED_TIE)" -a -n "$(SPARE_USED_NET)" -a -n "$(SPARE_USED_SPARE)" || \
	    { echo "spare-used-planted: FAIL $(CHECK_SPARE_USED) needs a revision line and a spare line"; exit 1; }
	mkdir -p $(SPARE_USED_DIR)
	$(CHECK_PYTHON) signoff/scripts/spare_report.py --def $(CHECK_DEF) --netlist $(CHECK_NETLIST) $(CHECK_SPARE_ARGS) \
	    --used $(CHECK_SPARE_USED) > $(SPARE_USED_DIR)/ready.log 2>&1 || true
	grep -E '^(PASS|FAIL)  (used|revision) ' $(SPARE_USED_DIR)/ready.log
	@test "$$(grep -cE '^PASS  (used|revision) ' $(SPARE_USED_DIR)/ready.log)" = 2 || \
	    { echo "spare-used-planted: FAIL the change is not as listed before any plant"; exit 1; }

spare-used-planted-%: spare-used-ready
	python3 signoff/scripts/spare_used_plant.py --def $(CHECK_DEF) --netlist $(CHECK_NETLIST) --used $(CHECK_SPARE_USED) \
	    --fault $* --out-def $(SPARE_USED_DIR)/$*.def --out-netlist $(SPARE_USED_DIR)/$*.v
	! $(CHECK_PYTHON) signoff/scripts/spare_report.py --def $(SPARE_USED_DIR)/$*.def --netlist $(SPARE_USED_DIR)/$*.v \
	    $(CHECK_SPARE_ARGS) --used $(CHECK_SPARE_USED) > $(SPARE_USED_DIR)/$*.log 2>&1
	grep -F '$(SPARE_REPORT_SAYS_$*)' $(SPARE_USED_DIR)/$*.log
	grep -q '^FAIL  $(SPARE_REPORT_ITEM_$*) ' $(SPARE_USED_DIR)/$*.log
	grep -q '^spare-report: FAIL' $(SPARE_USED_DIR)/$*.log
