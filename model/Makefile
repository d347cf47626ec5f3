# ============================================================================
# Makefile  Model checks of the bank protocol and scatter pipeline
# ============================================================================

BUILD   ?= ../build/model
RUMUR   ?= rumur
CC      := cc
CFLAGS  := -O2 -mcx16
TIMEOUT := 300

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

# Scatter runs are named lanes-stages-write_age-table_ages-outcome. An outcome
# of "lost" or "stall" is an expected failure with that violation.
SCATTER_DESIGN := 3-4-15-18-pass 3-5-15-19-pass 4-4-7-10-pass 4-5-7-11-pass \
                  5-4-15-18-pass 5-5-15-19-pass
SCATTER_OLD    := 3-4-15-16-pass 3-5-15-16-pass 4-4-7-8-pass 4-5-7-8-lost \
                  5-4-15-16-lost 5-5-15-16-lost
SCATTER_LEAST  := 3-4-15-15-pass 3-5-15-16-pass 4-4-7-8-pass 4-5-7-9-pass \
                  5-4-15-17-pass 5-5-15-18-pass
SCATTER_SHORT  := 3-4-15-14-lost 3-5-15-15-lost 4-4-7-7-lost 4-5-7-8-lost \
                  5-4-15-16-lost 5-5-15-17-lost
SCATTER_STALL  := 4-4-7-10-stall

SCATTER := $(sort $(SCATTER_DESIGN) $(SCATTER_OLD) $(SCATTER_LEAST) \
                  $(SCATTER_SHORT) $(SCATTER_STALL))
FAULTS  := fence ready bypass edge
BANK    := design $(FAULTS)

RESULTS := $(BANK:%=$(BUILD)/bank-%.result) \
           $(SCATTER:%=$(BUILD)/scatter-%.result)

# Expected violations
LOST_MESSAGE  := add source differs from serial order
STALL_MESSAGE := late-result stall
FENCE_MESSAGE  := tile request while unit traffic is in the bank
READY_MESSAGE  := visibility accepted while a transfer is pending or running
BYPASS_MESSAGE := scatter read missed an earlier write
EDGE_MESSAGE   := unloaded tile differs from the accepted visibilities

.PHONY: all bank scatter clean
.DELETE_ON_ERROR:

all: $(RESULTS)
	@echo "model: $(words $(RESULTS)) passed, 0 failed"

bank: $(BANK:%=$(BUILD)/bank-%.result)

scatter: $(SCATTER:%=$(BUILD)/scatter-%.result)

$(BUILD):
	@mkdir -p $@

# ----------------------------------------------------------------------------
# Model sources per run
# ----------------------------------------------------------------------------

$(BUILD)/bank-design.m: bank_protocol.m Makefile | $(BUILD)
	@cp $< $@

# Each faulty variant clears one switch of the protocol model.
bank_switch = $(if $(filter fence,$(1)),FENCE_WAITS_FOR_WRITES,$(if $(filter ready,$(1)),READY_DROPS_ON_REQUEST,$(if $(filter bypass,$(1)),SCATTER_BYPASS,UNLOAD_HOLDS_SAME_EDGE)))

$(BUILD)/bank-%.m: bank_protocol.m Makefile | $(BUILD)
	@sed 's/^\(  $(call bank_switch,$*) *:\) true;/\1 false;/' $< > $@
	@grep -q '^  $(call bank_switch,$*) *: false;' $@

# The pointer steps by the largest power of two that divides the lane count.
$(BUILD)/scatter-%.m: scatter_pipeline.m Makefile | $(BUILD)
	@set -e; set -- $(subst -, ,$*); \
	step=1; while [ $$(($$1 % (step * 2))) -eq 0 ]; do step=$$((step * 2)); done; \
	sum='LATENCY + 1'; [ $$5 = stall ] && sum='LATENCY + 5'; \
	sed -e "s/^\(  LANES *:\).*/\1 $$1;/" \
	    -e "s/^\(  LATENCY *:\).*/\1 $$2;/" \
	    -e "s/^\(  WRITE_AGE *:\).*/\1 $$3;/" \
	    -e "s/^\(  TABLE_AGES *:\).*/\1 $$4;/" \
	    -e "s/^\(  POINTER_STEP *:\).*/\1 $$step;/" \
	    -e "s/^\(  SUM_AGE *:\).*/\1 $$sum;/" $< > $@; \
	for line in "LANES $$1" "LATENCY $$2" "WRITE_AGE $$3" "TABLE_AGES $$4" \
	            "POINTER_STEP $$step" "SUM_AGE $$sum"; do \
	  set -- $$line; name=$$1; shift; \
	  grep -q "^  $$name *: $$*;" $@ || { echo "$@: $$name not set"; exit 1; }; \
	done

# ----------------------------------------------------------------------------
# Verifiers
# ----------------------------------------------------------------------------

# Expected failures run on one thread, so that their traces repeat exactly.
$(BUILD)/scatter-%-lost.c $(BUILD)/scatter-%-stall.c: RUMUR_FLAGS := --threads 1
$(FAULTS:%=$(BUILD)/bank-%.c): RUMUR_FLAGS := --threads 1

$(BUILD)/%.c: $(BUILD)/%.m
	@$(RUMUR) --quiet $(RUMUR_FLAGS) --output $@ $<

$(BUILD)/%.verifier: $(BUILD)/%.c
	@$(CC) $(CFLAGS) -o $@ $< -lpthread

# A run passes when its outcome is the expected one: no error, or exactly
# the expected violation. A crash, a time-out or an unparsed log fails.
define judge
	set +e; \
	start=$$(date +%s); \
	timeout $(TIMEOUT) $< > $(@:.result=.log) 2>&1; status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	log=$(@:.result=.log); \
	states=$$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .*/\1/p' $$log); \
	if [ $$status -eq 124 ]; then verdict="timed out after $(TIMEOUT) s"; \
	elif [ -z "$$states" ]; then verdict="no state count in $$log"; \
	elif [ -z "$(2)" ] && [ $$status -eq 0 ] && grep -q 'No error found' $$log; then verdict=pass; \
	elif [ -n "$(2)" ] && [ $$status -eq 1 ] && grep -q '$(2)' $$log; then verdict=pass; \
	else verdict="unexpected result, exit $$status, see $$log"; fi; \
	echo "$(1): $$states states, $$seconds s, expected $(if $(2),'$(2)',no error): $$verdict"; \
	[ "$$verdict" = pass ] && echo pass > $@
endef

$(BUILD)/bank-design.result: $(BUILD)/bank-design.verifier
	@$(call judge,bank protocol,)

$(BUILD)/bank-fence.result: $(BUILD)/bank-fence.verifier
	@$(call judge,bank protocol with a fence that ignores scatter writes,$(FENCE_MESSAGE))

$(BUILD)/bank-ready.result: $(BUILD)/bank-ready.verifier
	@$(call judge,bank protocol with ready dropping at transfer start,$(READY_MESSAGE))

$(BUILD)/bank-bypass.result: $(BUILD)/bank-bypass.verifier
	@$(call judge,bank protocol without the scatter bypass,$(BYPASS_MESSAGE))

$(BUILD)/bank-edge.result: $(BUILD)/bank-edge.verifier
	@$(call judge,bank protocol expecting an unload without the same-edge visibility,$(EDGE_MESSAGE))

$(BUILD)/scatter-%-pass.result: $(BUILD)/scatter-%-pass.verifier
	@$(call judge,scatter $(call describe,$*),)

$(BUILD)/scatter-%-lost.result: $(BUILD)/scatter-%-lost.verifier
	@$(call judge,scatter $(call describe,$*),$(LOST_MESSAGE))

$(BUILD)/scatter-%-stall.result: $(BUILD)/scatter-%-stall.verifier
	@$(call judge,scatter $(call describe,$*) with a late sum,$(STALL_MESSAGE))

describe = $(word 1,$(subst -, ,$(1))) lanes, $(word 2,$(subst -, ,$(1))) stages, D=$(word 3,$(subst -, ,$(1))), table to age $(word 4,$(subst -, ,$(1)))

.SECONDARY:

clean:
	rm -rf $(BUILD)
