# ============================================================================
# model.mk : protocol model checks (make model)
# ============================================================================

BUILD        ?= build
THREADS      ?= 4
MODEL_DIR    := $(BUILD)/model
MODEL_SRC    := model
MODEL_CC     ?= cc
MODEL_CFLAGS := -O2 -mcx16
MODEL_LIMIT  ?= 600

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

# models that must pass
MODEL_PASS := pairing_protocol lookup_pipeline

# faulty variants that must fail, each with the property it has to break
MODEL_FAIL := pairing_protocol_fault1 pairing_protocol_fault2 pairing_protocol_fault3 \
              lookup_pipeline_fault1 lookup_pipeline_fault2

expect_pairing_protocol_fault1 := read before the first write must see the cleared bank
expect_pairing_protocol_fault2 := pair completed without exactly one read
expect_pairing_protocol_fault3 := every written symbol of the live branch is read in lost mode
expect_lookup_pipeline_fault1  := read before the first write must see the cleared bank
expect_lookup_pipeline_fault2  := pair completed without exactly one read

.PHONY: model model-clean
model: $(MODEL_PASS:%=$(MODEL_DIR)/%.pass) $(MODEL_FAIL:%=$(MODEL_DIR)/%.fail)
	@cat $^
	@echo "$(words $^) passed, 0 failed"

model-clean:
	rm -rf $(MODEL_DIR)

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

$(MODEL_DIR)/%.m: $(MODEL_SRC)/%.m
	@mkdir -p $(MODEL_DIR)
	cp $< $@

# Variants switch the fault on and the symmetry reduction off, so the
# counterexample shows real symbol numbers.
.SECONDEXPANSION:
$(MODEL_DIR)/%.m: $(MODEL_SRC)/$$(word 1,$$(subst _fault, ,$$*)).m
	@mkdir -p $(MODEL_DIR)
	sed -e 's/^  FAULT   : 0;/  FAULT   : $(lastword $(subst _fault, ,$*));/' \
	    -e 's/^  REDUCE  : true;/  REDUCE  : false;/' $< > $@
	grep -q '^  FAULT   : $(lastword $(subst _fault, ,$*));' $@
	grep -q '^  REDUCE  : false;' $@

# ----------------------------------------------------------------------------
# Verifiers
# ----------------------------------------------------------------------------

$(MODEL_DIR)/%.c: $(MODEL_DIR)/%.m
	rumur --quiet --threads $(THREADS) --output $@ $<

$(MODEL_DIR)/%.bin: $(MODEL_DIR)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# Pass needs exit 0 and the verifier's own verdict. A time-out or crash fails.
$(MODEL_DIR)/%.pass: $(MODEL_DIR)/%.bin
	@rm -f $@
	@start=$$(date +%s); \
	timeout $(MODEL_LIMIT) $< > $(MODEL_DIR)/$*.log 2>&1; rc=$$?; \
	secs=$$(( $$(date +%s) - start )); \
	states=$$(grep -Eo '^[[:space:]]*[0-9]+ states' $(MODEL_DIR)/$*.log | tail -1 | tr -dc '0-9'); \
	if [ $$rc -eq 0 ] && grep -q '^[[:space:]]*No error found\.' $(MODEL_DIR)/$*.log; then \
	  echo "PASS $* : $$states states, $$secs s" > $@; \
	else \
	  echo "FAIL $* : exit $$rc, see $(MODEL_DIR)/$*.log"; exit 1; \
	fi

# A variant counts only if it breaks the property it was built to break.
$(MODEL_DIR)/%.fail: $(MODEL_DIR)/%.bin
	@rm -f $@
	@start=$$(date +%s); \
	timeout $(MODEL_LIMIT) $< > $(MODEL_DIR)/$*.log 2>&1; rc=$$?; \
	secs=$$(( $$(date +%s) - start )); \
	if [ $$rc -eq 1 ] && grep -q 'error(s) found' $(MODEL_DIR)/$*.log && \
	   grep -qF '$(expect_$*)' $(MODEL_DIR)/$*.log; then \
	  echo "PASS $* : fails as expected ($(expect_$*)), $$secs s" > $@; \
	else \
	  echo "FAIL $* : expected '$(expect_$*)', exit $$rc, see $(MODEL_DIR)/$*.log"; exit 1; \
	fi

.PRECIOUS: $(MODEL_DIR)/%.m $(MODEL_DIR)/%.c $(MODEL_DIR)/%.bin
