# ============================================================================
# frozen.mk : placed pins of the release whose outline is kept
# ============================================================================

# Release 1.1 is tag v1.1; its commit is named, so that a clone without
# tags builds it too.
FROZEN_TAG    := v1.1
FROZEN_COMMIT := 6139a61
FROZEN_DIR    := $(BUILD)/frozen
FROZEN_SRC    := $(FROZEN_DIR)/src
FROZEN_BUILD  := $(abspath $(FROZEN_DIR))/build
FROZEN_STAGE  := $(FROZEN_BUILD)/flow/results/ihp-sg13g2/tdic/base/3_2_place_iop
FROZEN_DEF    := $(FROZEN_DIR)/$(FROZEN_TAG)_place_iop.def

.PHONY: frozen-start

# Release 1.1 built from its tag as far as pin placement, in a copy of its
# own. The tag's content never changes, so the DEF is built once.
frozen-start: $(FROZEN_DEF)

$(FROZEN_DEF):
	rm -rf $(FROZEN_SRC)
	mkdir -p $(FROZEN_SRC)
	git archive $(FROZEN_COMMIT) | tar -x -C $(FROZEN_SRC)
	$(MAKE) --no-print-directory -C $(FROZEN_SRC) place-gp BUILD=$(FROZEN_BUILD) FLOW_CORES=$(FLOW_CORES) \
	    > $(FROZEN_DIR)/build.log 2>&1 || { tail -20 $(FROZEN_DIR)/build.log; exit 1; }
	FLOW_DB=$(FROZEN_STAGE).odb FLOW_DEF=$(abspath $@).partial $(PNR_RUN) flow/write_def.tcl > $(FROZEN_DIR)/write_def.log 2>&1
	mv $@.partial $@
