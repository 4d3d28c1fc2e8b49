# Protocol models, checked with rumur. Called from the top Makefile as make -C murphi.

BUILD   ?= /var/cache/coniston-lfu/build/murphi
THREADS ?= 4
LIMIT   ?= 300

MODELS   = lfu_port lfu_pipeline
REVERSED = lfu_port.CLEAR_VALID_AT_FREEZE lfu_port.SYNC_BEFORE_RUN \
           lfu_pipeline.CLEAR_VALID_AT_FREEZE lfu_pipeline.CHECK_NEXT_CONSUMED \
           lfu_pipeline.HOLD_INGRESS_AT_HANDOVER lfu_pipeline.WALK_WAITS_FOR_RELEASE \
           lfu_pipeline.CONSUMED_BANK_LATE lfu_pipeline.LIVE_WHILE_LOADING

RUMUR = rumur --deadlock-detection stuck --threads $(THREADS)
CC_MODEL = cc -O2 -mcx16

.PHONY: all check reversed clean
all: check reversed

check: $(MODELS:%=$(BUILD)/%.pass)
reversed: $(REVERSED:%=$(BUILD)/%.fail)

$(BUILD):
	mkdir -p $@

# A model passes only when the verifier finishes in time and reports no error.
$(BUILD)/%.pass: %.m | $(BUILD)
	$(RUMUR) --output $(BUILD)/$*.c $<
	$(CC_MODEL) -o $(BUILD)/$* $(BUILD)/$*.c -lpthread
	timeout $(LIMIT) $(BUILD)/$* > $(BUILD)/$*.log 2>&1 || { tail -40 $(BUILD)/$*.log; exit 1; }
	grep -q "No error found" $(BUILD)/$*.log
	grep "states, " $(BUILD)/$*.log
	touch $@

# Each fix turned off again must bring back its counterexample.
$(foreach r,$(REVERSED),$(eval $(BUILD)/$(r).fail: $(basename $(r)).m))
$(BUILD)/%.fail: | $(BUILD)
	sed 's/^\(  $(subst .,,$(suffix $*)): \)true;/\1false;/' $(basename $*).m > $(BUILD)/$*.m
	! cmp -s $(basename $*).m $(BUILD)/$*.m
	$(RUMUR) --output $(BUILD)/$*.c $(BUILD)/$*.m
	$(CC_MODEL) -o $(BUILD)/$*.bin $(BUILD)/$*.c -lpthread
	timeout $(LIMIT) $(BUILD)/$*.bin > $(BUILD)/$*.log 2>&1; test $$? -eq 1
	grep -q "error trace" $(BUILD)/$*.log
	grep -m1 -E "invariant .* failed|Assertion failed" $(BUILD)/$*.log
	touch $@

clean:
	rm -rf $(BUILD)
