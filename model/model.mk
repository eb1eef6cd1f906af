MODEL_DIR := $(BUILD)/model
MODEL_THREADS := 4
MODEL_SECONDS := 300
MODEL_CC := cc -O2 -mcx16
# a run that outgrows this many kilobytes stops with no result and fails
MODEL_MEMORY_KB :=

# each run is a copy of a model with some constants set, and either passes with no
# error or, for a counterexample run, must stop on the error that it names

model_messages_source := model/qre_messages.m
model_messages_deadlock := stuck
model_messages_set := FAILURES=0

model_messages_fail_source := model/qre_messages.m
model_messages_fail_deadlock := stuck
model_messages_fail_set := REQUESTS=2 SHARED_GRANTS=0 QUIESCE_AFTER_FAILURE=0 FILTER_ERRORS=0

model_messages_filter_error_source := model/qre_messages.m
model_messages_filter_error_deadlock := stuck
model_messages_filter_error_set := REQUESTS=2 SHARED_GRANTS=0 QUIESCE_AFTER_FAILURE=0 PLAIN_FAILURES=0

model_messages_one_way_source := model/qre_messages.m
model_messages_one_way_deadlock := stuck
model_messages_one_way_set := WAYS=1 FAILURES=0

model_pipeline_source := model/qre_pipeline.m
model_pipeline_deadlock := stuttering
model_pipeline_set := FAILURES=0

model_pipeline_fail_source := model/qre_pipeline.m
model_pipeline_fail_deadlock := stuttering
model_pipeline_fail_set := SHARED_GRANTS=0 QUIESCE_AFTER_FAILURE=0

# make model-full, outside make model. The pipeline run keeps one cut, because without it the run
# needs about 20 GB.
model_messages_full_source := model/qre_messages.m
model_messages_full_deadlock := stuck
model_messages_full_set := REQUESTS=2

model_pipeline_full_source := model/qre_pipeline.m
model_pipeline_full_deadlock := stuttering
model_pipeline_full_set := QUIESCE_AFTER_FAILURE=0

MODEL_RUNS := messages messages_fail messages_filter_error messages_one_way pipeline pipeline_fail

# counterexamples: the rule that the run switches off, and the error it must hit
define model_counterexample
model_$(1)_source := model/qre_$(2).m
model_$(1)_deadlock := $(3)
model_$(1)_set := $(4)
model_$(1)_expect := $(5)
MODEL_COUNTEREXAMPLES += $(1)
endef

$(eval $(call model_counterexample,cex_walker_waits_parked,messages,stuck,FAILURES=0 REQUESTS=2 RULE_WALKER_SKIPS_PARKED=0,deadlock))
$(eval $(call model_counterexample,cex_no_hold_flag,messages,stuck,FAILURES=0 RULE_HOLD_FLAG=0,deadlock))
$(eval $(call model_counterexample,cex_no_generation,messages,stuck,REQUESTS=2 RULE_GENERATION=0,response with no open transaction))
$(eval $(call model_counterexample,cex_busy_way_victim,messages,stuck,WAYS=1 FAILURES=0 RULE_BUSY_MASK=0,snoop response writes a way that holds another line))
$(eval $(call model_counterexample,cex_replay_parks_again,messages,stuck,FAILURES=0 RULE_REPLAY_IGNORES_COUNT=0,replay parks again))
$(eval $(call model_counterexample,cex_quiesced_no_replay,messages,stuck,FAILURES=0 REQUESTS=2 RULE_QUIESCED_REPLAY=0,deadlock))
$(eval $(call model_counterexample,cex_staging_not_open,messages,stuck,FAILURES=0 RULE_STAGING_OPEN=0,stale answer to a snoop))
$(eval $(call model_counterexample,cex_hold_ignores_register,messages,stuck,FAILURES=0 RULE_HOLD_COUNTS_REGISTER=0,same-line order))
$(eval $(call model_counterexample,cex_evict_regrant,messages,stuck,FAILURES=0 REQUESTS=2 RULE_EVICT_BEFORE_REQUEST=0,ownership))
$(eval $(call model_counterexample,cex_response_overtakes_writeback,messages,stuck,FAILURES=0 REQUESTS=2 RULE_RESPONSE_WAITS_STAGING=0,stale answer to a snoop))
$(eval $(call model_counterexample,cex_sweep_skips_recall,messages,stuck,REQUESTS=2 RULE_SWEEP_RECALLS=0,stale answer to a snoop))
$(eval $(call model_counterexample,cex_late_eviction,messages,stuck,REQUESTS=2 LATE_MESSAGES=2,eviction of a line that the filter does not hold))
$(eval $(call model_counterexample,cex_no_write_interlock,pipeline,stuttering,FAILURES=0 RULE_WRITE_INTERLOCK=0,filter read misses an earlier write))
$(eval $(call model_counterexample,cex_recall_close_bypasses_queue,pipeline,stuttering,FAILURES=0 RULE_CLOSE_VIA_QUEUE=0,tracker compare misses an earlier change))
$(eval $(call model_counterexample,cex_no_state_echo,pipeline,stuttering,FAILURES=0 RULE_STATE_ECHO=0,message to a failed or quiesced device))
$(eval $(call model_counterexample,cex_sweep_bypasses_queue,pipeline,stuttering,RULE_SWEEP_VIA_QUEUE=0,tracker compare misses an earlier change))
$(eval $(call model_counterexample,cex_write_queue_no_room,pipeline,stuttering,FAILURES=0 RULE_WRITE_ROOM=0,write queue overflow))
$(eval $(call model_counterexample,cex_no_output_credit,pipeline,stuttering,FAILURES=0 RULE_OUTPUT_CREDIT=0,deadlock))

.PHONY: model model-counterexamples model-full

model: $(foreach run,$(MODEL_RUNS),$(MODEL_DIR)/$(run).pass)
	@cat $^

model-full: MODEL_SECONDS := 1800
model-full: MODEL_MEMORY_KB := 16000000
model-full: $(MODEL_DIR)/messages_full.pass $(MODEL_DIR)/pipeline_full.pass
	@cat $^

model-counterexamples: $(foreach run,$(MODEL_COUNTEREXAMPLES),$(MODEL_DIR)/$(run).pass)
	@cat $^

.SECONDEXPANSION:

# every constant that a run sets must exist in the model, or the run fails
$(MODEL_DIR)/%.m: $$(model_$$*_source) model/model.mk
	@mkdir -p $(MODEL_DIR)
	cp $< $@.tmp
	for setting in $(model_$*_set); do \
	  name=$${setting%%=*}; value=$${setting#*=}; \
	  grep -q "^  $$name: .*;" $@.tmp || { echo "model: no constant $$name in $<"; exit 1; }; \
	  sed -i "s/^  $$name: .*;/  $$name: $$value;/" $@.tmp; \
	done
	mv $@.tmp $@

$(MODEL_DIR)/%.c: $(MODEL_DIR)/%.m
	rumur --threads $(MODEL_THREADS) --deadlock-detection $(model_$*_deadlock) --output $@ $<

$(MODEL_DIR)/%.bin: $(MODEL_DIR)/%.c
	$(MODEL_CC) -o $@ $< -lpthread

$(MODEL_DIR)/%.pass: $(MODEL_DIR)/%.bin
	rm -f $@
	start=$$(date +%s); \
	$(if $(MODEL_MEMORY_KB),ulimit -v $(MODEL_MEMORY_KB);) \
	timeout $(MODEL_SECONDS) $(abspath $<) > $(MODEL_DIR)/$*.log 2>&1; status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	states=$$(grep -o '[0-9]* states, [0-9]* rules fired' $(MODEL_DIR)/$*.log | cut -d' ' -f1); \
	if [ $$status -eq 124 ]; then echo "model $*: FAIL, time-out after $(MODEL_SECONDS) s"; exit 1; fi; \
	if [ -z "$$states" ]; then echo "model $*: FAIL, no result in $(MODEL_DIR)/$*.log"; exit 1; fi; \
	if [ -z "$(model_$*_expect)" ]; then \
	  if [ $$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_DIR)/$*.log; then \
	    grep -A2 'error trace for' $(MODEL_DIR)/$*.log | tail -1; \
	    echo "model $*: FAIL, see $(MODEL_DIR)/$*.log"; exit 1; \
	  fi; \
	  echo "model $*: pass, $$states states in $$seconds s" > $@; \
	else \
	  if [ $$status -eq 0 ] || ! grep -A2 'error trace for' $(MODEL_DIR)/$*.log | grep -q '$(model_$*_expect)'; then \
	    echo "model $*: FAIL, expected the error '$(model_$*_expect)'"; exit 1; \
	  fi; \
	  echo "model $*: counterexample found as expected ($(model_$*_expect)), $$states states in $$seconds s" > $@; \
	fi

.PRECIOUS: $(MODEL_DIR)/%.m $(MODEL_DIR)/%.c $(MODEL_DIR)/%.bin
