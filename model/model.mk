MODEL_BUILD ?= build/model
MODEL_TIME_LIMIT ?= 300
MODEL_THREADS ?= 4
RUMUR ?= rumur
MODEL_CC ?= cc
MODEL_CFLAGS := -O2 -mcx16 -pthread
MODEL_RUMUR_FLAGS := --threads $(MODEL_THREADS) --colour off --pack-state off

# a protocol run ends in a drained state, so a state without successors is an
# error there, while a pipeline run always has a next cycle and checks progress
# itself
MODEL_FLAGS_protocol := --deadlock-detection stuck
MODEL_FLAGS_pipeline := --deadlock-detection off

# run name, model, constant set false (none for the model as written),
# message the run must fail with (none for a clean pass)
define model_run
	@set -e; \
	name=$(1); source=model/$(2).m; \
	if [ -n "$(3)" ]; then \
	  sed 's/^  $(3) : true;$$/  $(3) : false;/' $$source > $(MODEL_BUILD)/$$name.m; \
	  grep -q '^  $(3) : false;$$' $(MODEL_BUILD)/$$name.m; \
	else \
	  cp $$source $(MODEL_BUILD)/$$name.m; \
	fi; \
	$(RUMUR) $(MODEL_RUMUR_FLAGS) $(MODEL_FLAGS_$(2)) --output $(MODEL_BUILD)/$$name.c $(MODEL_BUILD)/$$name.m; \
	$(MODEL_CC) $(MODEL_CFLAGS) -o $(MODEL_BUILD)/$$name $(MODEL_BUILD)/$$name.c; \
	start=$$(date +%s); status=0; \
	timeout $(MODEL_TIME_LIMIT) ./$(MODEL_BUILD)/$$name > $(MODEL_BUILD)/$$name.log 2>&1 || status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	states=$$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .*/\1/p' $(MODEL_BUILD)/$$name.log); \
	if [ $$status -eq 124 ]; then \
	  echo "$$name: did not finish in $(MODEL_TIME_LIMIT) s"; exit 1; \
	fi; \
	if [ -z "$(4)" ]; then \
	  if [ $$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_BUILD)/$$name.log; then \
	    echo "$$name: failed, see $(MODEL_BUILD)/$$name.log"; exit 1; \
	  fi; \
	  echo "$$name: passed, $$states states in $$seconds s"; \
	else \
	  if [ $$status -ne 1 ] || ! grep -q '$(4)' $(MODEL_BUILD)/$$name.log; then \
	    echo "$$name: expected to fail with '$(4)', see $(MODEL_BUILD)/$$name.log"; exit 1; \
	  fi; \
	  echo "$$name: failed as expected ($(4)) after $$states states"; \
	fi
endef

.PHONY: model
model:
	@command -v $(RUMUR) > /dev/null || { echo "rumur not found (Debian package rumur)"; exit 1; }
	@mkdir -p $(MODEL_BUILD)
	$(call model_run,protocol,protocol,,)
	$(call model_run,protocol-stale-rule,protocol,STALE_RULE,beat of an older wave landed)
	$(call model_run,protocol-backend-reset,protocol,BACKEND_RESET,slot held twice)
	$(call model_run,protocol-malformed-entry,protocol,MALFORMED_OPENS_ENTRY,deadlock)
	$(call model_run,pipeline,pipeline,,)
	$(call model_run,pipeline-stale-rule,pipeline,STALE_RULE,beat of an older wave landed)
	$(call model_run,pipeline-request-register,pipeline,REQUEST_REGISTER,beat of an older wave landed)
	$(call model_run,pipeline-readout-bypass,pipeline,READOUT_BYPASS,new head read from a next pointer not yet written)
	$(call model_run,pipeline-free-bypass,pipeline,FREE_BYPASS,new head read from a next pointer not yet written)
	$(call model_run,pipeline-grant-and-credit,pipeline,GRANT_AND_CREDIT,top count matches the free list)
