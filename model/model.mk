MODEL_BUILD := build/model
MODEL_TIMEOUT := 300

# bus link: design, then each dropped rule with the error it must end with
bus_link_deadlock := stuck
bus_link_runs := DESIGN CLAIM_INVALIDATES_VICTIM FILL_INVALIDATES_VICTIM MISS_PASSES_WRITE_BACK \
  NO_CLAIMS UNCACHED_LOAD_PASSES_STORES REGISTERED_READY ERROR_BEAT_FREES_ENTRY \
  FAILED_STORES_KEPT DRAIN_BEFORE_REPLAY DRAIN_WITHOUT_RELOOKUP UNCACHED_STORE_PASSES_LOAD FENCE_AS_NOP
bus_link_DESIGN := No error found
bus_link_CLAIM_INVALIDATES_VICTIM := no line read while its write-back is outstanding
bus_link_FILL_INVALIDATES_VICTIM := last store is held
bus_link_MISS_PASSES_WRITE_BACK := no line read while its write-back is outstanding
bus_link_NO_CLAIMS := replayed line is no longer in its way|last store is held
bus_link_UNCACHED_LOAD_PASSES_STORES := uncached access out of program order
bus_link_REGISTERED_READY := write-back id in use|write-back beat lost or repeated
bus_link_ERROR_BEAT_FREES_ENTRY := fill beat for an entry that sent no request
bus_link_FAILED_STORES_KEPT := deadlock
bus_link_DRAIN_BEFORE_REPLAY := load returns a value other than its program order value
bus_link_DRAIN_WITHOUT_RELOOKUP := last store is held
bus_link_UNCACHED_STORE_PASSES_LOAD := uncached access out of program order
bus_link_FENCE_AS_NOP := fenced loads see a store of the other thread

# pipeline: each dropped rule runs the scenario of the case that needs it
pipeline_deadlock := stuttering
pipeline_runs := DESIGN NO_LAST_VALID LOAD_WAITS_IN_ENTRY BLOCKING_STORE_EXEMPT NO_BUFFER_VALID \
  NO_DATA_VALID DRAIN_PASSES_PARKED_LOAD NO_PENDING_BIT NO_WINDOW NO_PARKED_LOAD_HOLD \
  RESTART_WHEN_DRAINED RESTART_PASSES_LOADS GRANT_CHECKS_VALID_ONLY UNCACHED_START_IGNORES_KILL
pipeline_DESIGN := No error found
pipeline_NO_LAST_VALID := compared writes lie more than half the number space apart
pipeline_NO_LAST_VALID_scenario := 1
pipeline_LOAD_WAITS_IN_ENTRY := deadlock
pipeline_LOAD_WAITS_IN_ENTRY_scenario := 2
pipeline_BLOCKING_STORE_EXEMPT := deadlock
pipeline_BLOCKING_STORE_EXEMPT_scenario := 3
pipeline_NO_BUFFER_VALID := load data buffer entry read before its data arrived
pipeline_NO_BUFFER_VALID_scenario := 4
pipeline_NO_DATA_VALID := load returns the wrong value
pipeline_NO_DATA_VALID_scenario := 5
pipeline_DRAIN_PASSES_PARKED_LOAD := load returns the wrong value
pipeline_DRAIN_PASSES_PARKED_LOAD_scenario := 6
pipeline_NO_PENDING_BIT := operand differs from its producer in program order
pipeline_NO_PENDING_BIT_scenario := 7
pipeline_NO_WINDOW := compared writes lie more than half the number space apart
pipeline_NO_WINDOW_scenario := 8
pipeline_NO_PARKED_LOAD_HOLD := load returns the wrong value
pipeline_NO_PARKED_LOAD_HOLD_scenario := 9
pipeline_RESTART_WHEN_DRAINED := compared writes lie more than half the number space apart
pipeline_RESTART_WHEN_DRAINED_scenario := 10
pipeline_RESTART_PASSES_LOADS := registers end with their youngest writer
pipeline_RESTART_PASSES_LOADS_scenario := 11
pipeline_GRANT_CHECKS_VALID_ONLY := waiting load lost its wait slot
pipeline_GRANT_CHECKS_VALID_ONLY_scenario := 12
pipeline_UNCACHED_START_IGNORES_KILL := load gets the data of another load
pipeline_UNCACHED_START_IGNORES_KILL_scenario := 13

# One run per variant, set by rewriting the VARIANT line. Runs are chained so that make -j never
# starts two four-thread verifiers at once.
define model_run
$(MODEL_BUILD)/$(1)-$(2).log: model/$(1).m model/model.mk | $(model_previous)
	@mkdir -p $(MODEL_BUILD)
	sed -e 's/^  VARIANT : DESIGN;/  VARIANT : $(2);/' \
	  $(if $($(1)_$(2)_scenario),-e 's/^  FIRST_SCENARIO : .*;/  FIRST_SCENARIO : $($(1)_$(2)_scenario);/' \
	  -e 's/^  LAST_SCENARIO : .*;/  LAST_SCENARIO : $($(1)_$(2)_scenario);/') \
	  model/$(1).m > $(MODEL_BUILD)/$(1)-$(2).m
	rumur --threads 4 --max-errors 1 --deadlock-detection $($(1)_deadlock) \
	  --output $(MODEL_BUILD)/$(1)-$(2).c $(MODEL_BUILD)/$(1)-$(2).m
	gcc -O2 -mcx16 -o $(MODEL_BUILD)/$(1)-$(2) $(MODEL_BUILD)/$(1)-$(2).c -lpthread
	timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$(1)-$(2) > $$@.tmp 2>&1 || true
	@grep -Eq '$($(1)_$(2))' $$@.tmp || { tail -20 $$@.tmp; echo "$(1) $(2): expected '$($(1)_$(2))'"; exit 1; }
	@grep -E 'states, .* rules fired' $$@.tmp
	@mv $$@.tmp $$@

model_logs += $(MODEL_BUILD)/$(1)-$(2).log
model_previous := $(MODEL_BUILD)/$(1)-$(2).log
endef

$(foreach run,$(bus_link_runs),$(eval $(call model_run,bus_link,$(run))))
$(foreach run,$(pipeline_runs),$(eval $(call model_run,pipeline,$(run))))

.PHONY: model
model: $(model_logs)
