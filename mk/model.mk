# Murphi models of the miss messages and the slice pipeline, checked with rumur

RUMUR ?= rumur
MODEL_SOURCE := model/murphi
MODEL_BUILD := $(or $(BUILD),build)/model
MODEL_THREADS := 2
MODEL_SECONDS := 300

# $(1) model name, $(2) source, $(3) threads
define model_verifier
	$(RUMUR) --quiet --colour off --threads $(3) --output $(MODEL_BUILD)/$(1).c $(2)
	cc -O2 -mcx16 -pthread -o $(MODEL_BUILD)/$(1) $(MODEL_BUILD)/$(1).c
endef

# $(1) model name, $(2) source
define model_pass
	$(call model_verifier,$(1),$(2),$(MODEL_THREADS))
	@status=0; timeout $(MODEL_SECONDS) $(MODEL_BUILD)/$(1) > $(MODEL_BUILD)/$(1).log 2>&1 || status=$$?; \
	if [ $$status -eq 124 ]; then \
	  echo "model: $(1) ran past $(MODEL_SECONDS) s, see $(MODEL_BUILD)/$(1).log"; exit 1; \
	elif [ $$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_BUILD)/$(1).log; then \
	  grep -A3 -E 'error|Deadlock|not hit|failed' $(MODEL_BUILD)/$(1).log | head -20; \
	  echo "model: $(1) failed (exit $$status), see $(MODEL_BUILD)/$(1).log"; exit 1; \
	fi; \
	echo "model: $(1) passed, $$(grep -E '^[[:space:]]*[0-9]+ states' $(MODEL_BUILD)/$(1).log | sed 's/^[[:space:]]*//')"
endef

# The pipeline without the write history must fail on a stale read. It runs
# on one thread so that its counterexample is the same from run to run.
define model_no_history
	sed 's/^  UseHistory: true;/  UseHistory: false;/' $(MODEL_SOURCE)/pipeline.m > $(MODEL_BUILD)/pipeline_no_history.m
	@grep -q '^  UseHistory: false;' $(MODEL_BUILD)/pipeline_no_history.m || { echo "model: UseHistory not found in pipeline.m"; exit 1; }
	$(call model_verifier,pipeline_no_history,$(MODEL_BUILD)/pipeline_no_history.m,1)
	@status=0; timeout $(MODEL_SECONDS) $(MODEL_BUILD)/pipeline_no_history > $(MODEL_BUILD)/pipeline_no_history.log 2>&1 || status=$$?; \
	if [ $$status -eq 0 ]; then \
	  echo "model: pipeline_no_history passed, the checker no longer finds the stale read"; exit 1; \
	elif [ $$status -eq 124 ]; then \
	  echo "model: pipeline_no_history ran past $(MODEL_SECONDS) s"; exit 1; \
	elif ! grep -q -E 'stored depth differs from the one-at-a-time result|T uses an SRAM read that was dropped' $(MODEL_BUILD)/pipeline_no_history.log; then \
	  grep -m3 -E 'failed|error|Deadlock' $(MODEL_BUILD)/pipeline_no_history.log; \
	  echo "model: pipeline_no_history failed for another reason, see $(MODEL_BUILD)/pipeline_no_history.log"; exit 1; \
	fi; \
	echo "model: pipeline_no_history failed as expected, $$(grep -m1 'Assertion failed' $(MODEL_BUILD)/pipeline_no_history.log | sed 's/^[[:space:]]*//')"
endef

.PHONY: model
model:
	@command -v $(RUMUR) > /dev/null || { echo "model: rumur not found, install the Debian package (apt-get install -y rumur)"; exit 1; }
	@mkdir -p $(MODEL_BUILD)
	$(call model_pass,messages,$(MODEL_SOURCE)/messages.m)
	$(call model_pass,pipeline,$(MODEL_SOURCE)/pipeline.m)
	$(model_no_history)
