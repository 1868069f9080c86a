# ============================================================================
# Makefile
# Protocol models checked with rumur
# ============================================================================

BUILD   ?= ../build/model
THREADS ?= 4
LIMIT   ?= 300
RUMUR   ?= rumur
CC      ?= cc

MODELS  := evf_messages evf_wheel

# model:switch pairs that the checker must reject
BUGS    := evf_messages:BUG_STALE_CREDITS \
           evf_messages:BUG_NO_MARKER \
           evf_messages:BUG_FRESH_SAFE \
           evf_messages:BUG_TX_NOT_BUSY \
           evf_messages:BUG_RESET_CREDITS \
           evf_wheel:BUG_NO_READ_COUNT \
           evf_wheel:BUG_SHORT_BUSY

RUMUR_FLAGS := --threads $(THREADS) --deadlock-detection stuck
CC_FLAGS    := -O2 -mcx16

.PHONY: all bug clean $(MODELS)

all: $(MODELS)

# ---------------------------------------------------------------------------
# Checked models
# ---------------------------------------------------------------------------

$(MODELS): %: $(BUILD)/%
	@echo "check $@"
	timeout $(LIMIT) $(BUILD)/$@ > $(BUILD)/$@.log 2>&1 || \
	  { echo "FAIL $@ (exit $$?, see $(BUILD)/$@.log)"; grep -A4 'error trace for' $(BUILD)/$@.log; exit 1; }
	@grep -A2 'State Space Explored' $(BUILD)/$@.log | tail -1
	@echo "PASS $@"

$(BUILD)/%.c: %.m | $(BUILD)
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	$(CC) $(CC_FLAGS) -o $@ $< -lpthread

$(BUILD):
	mkdir -p $@

# ---------------------------------------------------------------------------
# Known-bad variants
# ---------------------------------------------------------------------------

# Each variant must build, run and end with a counterexample. A timeout, a
# build error or a clean pass fails the target.
bug: | $(BUILD)
	@for pair in $(BUGS); do \
	  model=$${pair%%:*}; switch=$${pair##*:}; name=$$model-$$switch; \
	  sed "s/^\(  $$switch *: *\)0;/\11;/" $$model.m > $(BUILD)/$$name.m; \
	  grep -q "^  $$switch *: *1;" $(BUILD)/$$name.m || { echo "FAIL $$name: no switch"; exit 1; }; \
	  $(RUMUR) $(RUMUR_FLAGS) --output $(BUILD)/$$name.c $(BUILD)/$$name.m || exit 1; \
	  $(CC) $(CC_FLAGS) -o $(BUILD)/$$name $(BUILD)/$$name.c -lpthread || exit 1; \
	  timeout $(LIMIT) $(BUILD)/$$name > $(BUILD)/$$name.log 2>&1; status=$$?; \
	  if [ $$status -eq 1 ] && grep -q 'error trace for' $(BUILD)/$$name.log; then \
	    echo "PASS $$name rejected: $$(grep -A2 'error trace for' $(BUILD)/$$name.log | tail -1 | sed 's/^[[:space:]]*//')"; \
	  else \
	    echo "FAIL $$name not rejected (exit $$status, see $(BUILD)/$$name.log)"; exit 1; \
	  fi; \
	done

clean:
	rm -rf $(BUILD)
