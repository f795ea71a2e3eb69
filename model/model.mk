# Protocol models

MODEL_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_BUILD ?= build/model
MODEL_THREADS ?= 2
MODEL_TIME_LIMIT ?= 300
RUMUR ?= rumur
MODEL_CC ?= cc
MODEL_CFLAGS ?= -O2 -mcx16 -std=gnu11
MODEL_LIBS ?= -lpthread

MODELS := flush_messages flush_pipeline

# Rules under test, each turned off alone, and the failure it must show
MODEL_FAULTS := \
  flush_messages.MARKERS_BEFORE_REQUEST \
  flush_messages.TIMEOUT_AFTER_REQUEST \
  flush_messages.GENERATION_CHECK \
  flush_messages.PARK_INSTALL \
  flush_messages.OWNED_VC \
  flush_messages.CONFLICT_ENTRY_HIDDEN \
  flush_messages.OTHER_KIND_WAIT \
  flush_pipeline.RESOLVED_IGNORES_MAC \
  flush_pipeline.REPLACED_SHORTCUT_BIT \
  flush_pipeline.PENDING_MAC_NOT_JOINED \
  flush_pipeline.STORE_AND_FORWARD \
  flush_pipeline.TOKEN_BYPASS \
  flush_pipeline.OWNED_VC \
  flush_pipeline.OTHER_KIND_WAIT \
  flush_pipeline.ENTRIES

# A search on several threads can meet either of two counterexamples of the markers rule or of the
# parking rule first.
expect.flush_messages.MARKERS_BEFORE_REQUEST := left out of arrival order|left on a path after the fallback flush request
expect.flush_messages.TIMEOUT_AFTER_REQUEST := left out of arrival order
expect.flush_messages.GENERATION_CHECK := left out of arrival order
expect.flush_messages.PARK_INSTALL := left on a path after the fallback flush request|one flush entry per key for each port
expect.flush_messages.OWNED_VC := come from its port
expect.flush_messages.CONFLICT_ENTRY_HIDDEN := while its install was parked
expect.flush_messages.OTHER_KIND_WAIT := left out of arrival order
expect.flush_pipeline.RESOLVED_IGNORES_MAC := left out of arrival order
expect.flush_pipeline.REPLACED_SHORTCUT_BIT := left out of arrival order
expect.flush_pipeline.PENDING_MAC_NOT_JOINED := left on the shortcut of K
expect.flush_pipeline.STORE_AND_FORWARD := left before it was complete
expect.flush_pipeline.TOKEN_BYPASS := after the fallback flush request
expect.flush_pipeline.OWNED_VC := come from its port
expect.flush_pipeline.OTHER_KIND_WAIT := left out of arrival order
expect.flush_pipeline.ENTRIES := the block can drain. violated

# A table of one entry shows the deadlock that three or more entries avoid
change.ENTRIES := s/^  ENTRIES: 2;/  ENTRIES: 1;/

.PHONY: model model-faults $(MODELS:%=model-%) $(MODEL_FAULTS:%=model-fault-%)

model: $(MODELS:%=model-%)

model-faults: $(MODEL_FAULTS:%=model-fault-%)

# Generate, compile and run one verifier
define model_run
	@mkdir -p $(MODEL_BUILD)
	@echo "model $(1): generating the verifier"
	@$(RUMUR) --quiet --threads $(MODEL_THREADS) --deadlock-detection off --output $(MODEL_BUILD)/$(1).c $(2)
	@$(MODEL_CC) $(MODEL_CFLAGS) -o $(MODEL_BUILD)/$(1) $(MODEL_BUILD)/$(1).c $(MODEL_LIBS)
	@echo "model $(1): checking, limit $(MODEL_TIME_LIMIT) s"
	@timeout $(MODEL_TIME_LIMIT) $(MODEL_BUILD)/$(1) > $(MODEL_BUILD)/$(1).log 2>&1; \
	  echo $$? > $(MODEL_BUILD)/$(1).status
	@grep -E 'states, .* rules fired' $(MODEL_BUILD)/$(1).log | tail -1 | sed 's/^[[:space:]]*/model $(1): /'
endef

$(MODELS:%=model-%): model-%:
	$(call model_run,$*,$(MODEL_DIR)/$*.m)
	@if [ "$$(cat $(MODEL_BUILD)/$*.status)" = 0 ] && grep -q 'No error found' $(MODEL_BUILD)/$*.log; then \
	  echo "model $*: PASS"; \
	else \
	  sed -n '/error trace/,/End of the error trace/p;/Status/,$$p' $(MODEL_BUILD)/$*.log | grep -v 'thread [0-9]' | head -80; \
	  echo "model $*: FAIL (exit $$(cat $(MODEL_BUILD)/$*.status), log $(MODEL_BUILD)/$*.log)"; \
	  exit 1; \
	fi

# Turn one rule off and require the verifier to find its counterexample
$(MODEL_FAULTS:%=model-fault-%): model-fault-%:
	@mkdir -p $(MODEL_BUILD)
	@model=$(word 1,$(subst ., ,$*)); rule=$(word 2,$(subst ., ,$*)); \
	  change='$(or $(change.$(word 2,$(subst ., ,$*))),s/^  $(word 2,$(subst ., ,$*)): true;/  $(word 2,$(subst ., ,$*)): false;/)'; \
	  sed -e "$$change" $(MODEL_DIR)/$$model.m > $(MODEL_BUILD)/fault-$*.m; \
	  if cmp -s $(MODEL_DIR)/$$model.m $(MODEL_BUILD)/fault-$*.m; then \
	    echo "model fault $*: the rule was not found in $$model.m"; exit 1; \
	  fi
	$(call model_run,fault-$*,$(MODEL_BUILD)/fault-$*.m)
	@if [ "$$(cat $(MODEL_BUILD)/fault-$*.status)" != 0 ] && grep -qE '$(expect.$*)' $(MODEL_BUILD)/fault-$*.log; then \
	  echo "model fault $*: counterexample found as expected ($(expect.$*))"; \
	else \
	  echo "model fault $*: FAIL, expected \"$(expect.$*)\" (log $(MODEL_BUILD)/fault-$*.log)"; \
	  exit 1; \
	fi
