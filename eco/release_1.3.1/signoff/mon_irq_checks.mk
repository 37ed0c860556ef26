# ============================================================================
# mon_irq_checks.mk : layout checks of the release 1.3.1 metal-only change
# ============================================================================

MON_IRQ_BASE_DEF   ?= $(FLOW_RESULTS)/6_final.def
MON_IRQ_BASE_GDS   ?= $(FLOW_RESULTS)/6_final.gds
MON_IRQ_DEF        ?= $(BUILD)/flow/results/ihp-sg13g2/tdic/mon_irq/6_final.def
MON_IRQ_GDS        ?= $(BUILD)/flow/results/ihp-sg13g2/tdic/mon_irq/6_final.gds
MON_IRQ_CLOCK_LIST ?= $(BUILD)/flow/reports/ihp-sg13g2/tdic/mon_irq/clock_leaves.txt
MON_IRQ_CHECK_DIR  ?= $(BUILD)/checks/mon_irq

# The digest is written from the release 1.3 final DEF of run r38 and from
# no other.
MON_IRQ_RELEASE_DEF_SHA := bb07aac88400ad0bf8ebe2f33e482e8e4776c60eaca8642b0e2347056ee14a9a
MON_IRQ_DIGEST          := eco/base_1.3.digest.gz
MON_IRQ_LAYER_MAP        = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp

# The checks read the layouts as they are: make signoff builds them first,
# and a planted copy of the build must not set the flow going again.

.PHONY: base-digest base-digest-write clock-wiring mask-list mon-irq-check-faults \
        mon-irq-fault-digest mon-irq-fault-clock mon-irq-fault-mask

# ----------------------------------------------------------------------------
# Placed cells of the rebuilt base against the release digest
# ----------------------------------------------------------------------------
base-digest:
	mkdir -p $(MON_IRQ_CHECK_DIR)
	python3 signoff/scripts/base_digest.py check --def $(MON_IRQ_BASE_DEF) --digest $(MON_IRQ_DIGEST) \
	    --report $(MON_IRQ_CHECK_DIR)/base_digest.txt

base-digest-write:
	python3 signoff/scripts/base_digest.py write --def $(MON_IRQ_BASE_DEF) --out $(MON_IRQ_DIGEST) \
	    --expect-sha256 $(MON_IRQ_RELEASE_DEF_SHA)

# ----------------------------------------------------------------------------
# Clock nets, equal but for the listed leaves
# ----------------------------------------------------------------------------
# MON_IRQ_CLOCK_LIST= (empty) compares with no net listed.
clock-wiring:
	mkdir -p $(MON_IRQ_CHECK_DIR)
	python3 signoff/scripts/clock_wiring.py --base $(MON_IRQ_BASE_DEF) --changed $(MON_IRQ_DEF) \
	    $(if $(MON_IRQ_CLOCK_LIST),--allow $(MON_IRQ_CLOCK_LIST)) --report $(MON_IRQ_CHECK_DIR)/clock_wiring.txt

# ----------------------------------------------------------------------------
# GDS layers that the change alters
# ----------------------------------------------------------------------------
mask-list:
	mkdir -p $(MON_IRQ_CHECK_DIR)
	$(CHECK_PYTHON) signoff/scripts/mask_list.py --base $(MON_IRQ_BASE_GDS) --changed $(MON_IRQ_GDS) \
	    --map $(MON_IRQ_LAYER_MAP) --report $(MON_IRQ_CHECK_DIR)/mask_list.txt

# ----------------------------------------------------------------------------
# Planted faults
# ----------------------------------------------------------------------------
# Each fault target passes only if its check fails on the planted copy with
# the message of that fault. The clock fault lists another leaf, as the
# change's own list does, so that the list is read too.
MON_IRQ_FAULT_DIR     = $(MON_IRQ_CHECK_DIR)/faults
MON_IRQ_FAULT_CELL   := spare_g18_dff
MON_IRQ_FAULT_NET    := clknet_leaf_3__04529_
MON_IRQ_FAULT_LISTED := clknet_leaf_10__04529_
MON_IRQ_FAULT_LAYER  := Activ.drawing
MON_IRQ_FAULT_BOX_UM := 2 2 3 3

MON_IRQ_FAULT_SAYS_digest = ^changed +$(MON_IRQ_FAULT_CELL) +location
MON_IRQ_FAULT_SAYS_clock  = clock wiring: FAIL (unlisted clock nets changed (1): $(MON_IRQ_FAULT_NET))
MON_IRQ_FAULT_SAYS_mask   = mask list: FAIL (changed outside Metal1 to TopMetal2: $(MON_IRQ_FAULT_LAYER)

mon-irq-check-faults: mon-irq-fault-digest mon-irq-fault-clock mon-irq-fault-mask
	@echo "mon-irq-check-faults: PASS, each planted fault caught"

mon-irq-fault-digest:
	mkdir -p $(MON_IRQ_FAULT_DIR)
	python3 signoff/scripts/mon_irq_plant.py digest --digest $(MON_IRQ_DIGEST) --cell $(MON_IRQ_FAULT_CELL) \
	    --out $(MON_IRQ_FAULT_DIR)/moved_cell.digest.gz
	! python3 signoff/scripts/base_digest.py check --def $(MON_IRQ_BASE_DEF) \
	    --digest $(MON_IRQ_FAULT_DIR)/moved_cell.digest.gz > $(MON_IRQ_FAULT_DIR)/base_digest.log 2>&1
	grep -E '$(MON_IRQ_FAULT_SAYS_digest)' $(MON_IRQ_FAULT_DIR)/base_digest.log
	grep '^base digest: FAIL' $(MON_IRQ_FAULT_DIR)/base_digest.log

mon-irq-fault-clock:
	mkdir -p $(MON_IRQ_FAULT_DIR)
	python3 signoff/scripts/mon_irq_plant.py def --def $(MON_IRQ_BASE_DEF) --net $(MON_IRQ_FAULT_NET) \
	    --out $(MON_IRQ_FAULT_DIR)/shifted_segment.def
	echo $(MON_IRQ_FAULT_LISTED) > $(MON_IRQ_FAULT_DIR)/clock_leaves.txt
	! python3 signoff/scripts/clock_wiring.py --base $(MON_IRQ_BASE_DEF) --changed $(MON_IRQ_FAULT_DIR)/shifted_segment.def \
	    --allow $(MON_IRQ_FAULT_DIR)/clock_leaves.txt --report $(MON_IRQ_FAULT_DIR)/clock_wiring.txt \
	    > $(MON_IRQ_FAULT_DIR)/clock_wiring.log 2>&1
	grep -F '$(MON_IRQ_FAULT_SAYS_clock)' $(MON_IRQ_FAULT_DIR)/clock_wiring.log

mon-irq-fault-mask:
	mkdir -p $(MON_IRQ_FAULT_DIR)
	$(CHECK_PYTHON) signoff/scripts/mon_irq_plant.py gds --gds $(MON_IRQ_BASE_GDS) --map $(MON_IRQ_LAYER_MAP) \
	    --layer $(MON_IRQ_FAULT_LAYER) --box $(MON_IRQ_FAULT_BOX_UM) --out $(MON_IRQ_FAULT_DIR)/base_layer_box.gds
	! $(CHECK_PYTHON) signoff/scripts/mask_list.py --base $(MON_IRQ_BASE_GDS) --changed $(MON_IRQ_FAULT_DIR)/base_layer_box.gds \
	    --map $(MON_IRQ_LAYER_MAP) --report $(MON_IRQ_FAULT_DIR)/mask_list.txt > $(MON_IRQ_FAULT_DIR)/mask_list.log 2>&1
	grep -F '$(MON_IRQ_FAULT_SAYS_mask)' $(MON_IRQ_FAULT_DIR)/mask_list.log
