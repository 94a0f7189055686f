# ----------------------------------------------------------------------------
# Makefile  Murphi lane map and write pipeline models
# ----------------------------------------------------------------------------

BUILD   := ../../build/murphi
RUMUR   := rumur
CC      := cc
CFLAGS  := -O2 -mcx16
THREADS := 2
MODELS  := rx_lane_map rx_write_pipe

RUMUR_FLAGS := --threads $(THREADS) --deadlock-detection stuck --colour off

.PHONY: all mutant clean
.DELETE_ON_ERROR:

all: $(MODELS:%=run-%)
mutant: $(MODELS:%=mutant-%)

$(BUILD):
	mkdir -p $@

# ----------------------------------------------------------------------------
# Verifiers
# ----------------------------------------------------------------------------

$(BUILD)/%.c: %.m | $(BUILD)
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

# The mutant sets the model's MUTANT constant to 1.
$(BUILD)/%_mutant.m: %.m | $(BUILD)
	sed 's/^\(  MUTANT *: *\)0;/\11;/' $< > $@
	grep -q '^  MUTANT *: *1;' $@

$(BUILD)/%_mutant.c: $(BUILD)/%_mutant.m
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(BUILD)/%.bin: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

# A model passes only when its verifier exits 0 and reports no error.
.PHONY: $(MODELS:%=run-%)
$(MODELS:%=run-%): run-%: $(BUILD)/%.bin
	@echo "running $*"
	@$(BUILD)/$*.bin > $(BUILD)/$*.log 2>&1 || { tail -n 60 $(BUILD)/$*.log; echo "FAIL $*"; exit 1; }
	@grep -q 'No error found' $(BUILD)/$*.log || { tail -n 60 $(BUILD)/$*.log; echo "FAIL $*"; exit 1; }
	@grep -E 'states, [0-9]+ rules fired' $(BUILD)/$*.log
	@echo "PASS $*"

# A mutant passes only when its verifier reports the error.
.PHONY: $(MODELS:%=mutant-%)
$(MODELS:%=mutant-%): mutant-%: $(BUILD)/%_mutant.bin
	@echo "running $* with MUTANT = 1"
	@if $(BUILD)/$*_mutant.bin > $(BUILD)/$*_mutant.log 2>&1; then \
	  tail -n 20 $(BUILD)/$*_mutant.log; echo "FAIL $* mutant not detected"; exit 1; \
	fi
	@grep -q 'error(s) found' $(BUILD)/$*_mutant.log || { tail -n 20 $(BUILD)/$*_mutant.log; echo "FAIL $* mutant run"; exit 1; }
	@grep -A2 'error trace for the error' $(BUILD)/$*_mutant.log | tail -n 1
	@echo "PASS $* mutant detected"

clean:
	rm -f $(MODELS:%=$(BUILD)/%.*) $(MODELS:%=$(BUILD)/%_mutant.*)
