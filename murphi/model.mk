# ----------------------------------------------------------------------------
# model.mk : model checking of the vertex cache protocol
# ----------------------------------------------------------------------------

MODEL_DIR     := murphi
MODEL_BUILD   := build/murphi
MODEL_THREADS ?= 2
MODEL_LIMIT   ?= 300
MODELS        := cache_messages lookup_pipeline
MODEL_TARGETS := $(MODELS:%=model-%)

.PHONY: model $(MODEL_TARGETS)

model: $(MODEL_TARGETS)

# A verifier that finds an error, times out or crashes fails the target.
$(MODEL_TARGETS): model-%: $(MODEL_DIR)/%.m
	mkdir -p $(MODEL_BUILD)
	rumur --quiet --threads $(MODEL_THREADS) --output $(MODEL_BUILD)/$*.c $<
	cc -O2 -mcx16 -o $(MODEL_BUILD)/$* $(MODEL_BUILD)/$*.c -lpthread
	timeout $(MODEL_LIMIT) $(MODEL_BUILD)/$* > $(MODEL_BUILD)/$*.log 2>&1 \
	  || { tail -n 60 $(MODEL_BUILD)/$*.log; exit 1; }
	grep -q 'No error found' $(MODEL_BUILD)/$*.log
	grep -E 'states, .* rules fired' $(MODEL_BUILD)/$*.log
