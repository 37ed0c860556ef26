# ============================================================================
# fold.mk : release 1.3.1 reference files against the tags
# ============================================================================

FOLD_REFS_WORK ?= $(BUILD)/fold-refs

.PHONY: eq-fold-refs

# Rebuilds release 1.3.1 from the 1.3 RTL and the patch of tag v1.3.1, and
# compares it with the digests and copies in tests/fold. It needs both tags,
# which a clone has only when they were fetched, so it stays out of CI.
eq-fold-refs:
	rm -rf $(FOLD_REFS_WORK)
	mkdir -p $(FOLD_REFS_WORK)
	git archive v1.3 rtl | tar -x -C $(FOLD_REFS_WORK)
	git show v1.3.1:eco/mon_irq_rtl.patch | patch -s -p1 -d $(FOLD_REFS_WORK) --no-backup-if-mismatch
	cd $(FOLD_REFS_WORK) && grep -v '^#' $(CURDIR)/tests/fold/rtl_1.3.1.sha256 | sha256sum --check --strict --quiet
	for file in tests/fold/rtl/*.v; do cmp $$file $(FOLD_REFS_WORK)/rtl/$$(basename $$file) || exit 1; done
	@echo "eq-fold-refs: PASS, the digests and copies match tag v1.3.1"
