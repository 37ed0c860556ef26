# ============================================================================
# eco.mk : release 1.1 ECO on the signed-off 1.0 layout
# ============================================================================

ECO_DIR     := $(BUILD)/eco
ECO_SRC     := $(ECO_DIR)/src
ECO_DESIGN  := $(ECO_DIR)/design.json
ECO_PATCHES := eco/rtl.patch eco/tb.patch
ECO_FROZEN  := $(shell python3 -c 'import json; d = json.load(open("design.json")); print(" ".join(d["files"] + d["bench"]["files"]))')

.PHONY: eco-src

# ----------------------------------------------------------------------------
# Patched copy of the frozen RTL and testbench
# ----------------------------------------------------------------------------
# The copy is written to a scratch folder and moved in only where a file's
# content changed, so that the stages after it see dates that follow content.
eco-src:
	rm -rf $(ECO_DIR)/patching
	mkdir -p $(ECO_DIR)/patching $(ECO_SRC)
	tar -cf - $(ECO_FROZEN) | tar -xf - -C $(ECO_DIR)/patching
	for patch in $(ECO_PATCHES); do \
	    patch -s -p1 -d $(ECO_DIR)/patching --no-backup-if-mismatch < $$patch || exit 1; \
	done
	cd $(ECO_DIR)/patching && find . -type f | while read file; do \
	    cmp -s $$file ../src/$$file || { mkdir -p ../src/$$(dirname $$file) && cp $$file ../src/$$file; }; \
	done
	python3 eco/design_copy.py --design design.json --src $(ECO_SRC) --out $(ECO_DIR)/patching/design.json
	cmp -s $(ECO_DIR)/patching/design.json $(ECO_DESIGN) || cp $(ECO_DIR)/patching/design.json $(ECO_DESIGN)
	rm -rf $(ECO_DIR)/patching
