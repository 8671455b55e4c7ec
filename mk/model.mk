MODEL_DIR ?= build/model
MODEL_SOURCES := $(wildcard models/murphi/*.m)
MODEL_NAMES := $(basename $(notdir $(MODEL_SOURCES)))
MODEL_THREADS ?= 2

.PHONY: model

model: $(addprefix $(MODEL_DIR)/,$(addsuffix .result,$(MODEL_NAMES)))

$(MODEL_DIR)/%.result: models/murphi/%.m
	@command -v rumur >/dev/null 2>&1 || { echo "model: rumur is not installed (apt-get install rumur)"; exit 1; }
	@mkdir -p $(MODEL_DIR)
	rumur --threads $(MODEL_THREADS) --output $(MODEL_DIR)/$*.c $<
	cc -O2 -mcx16 -o $(MODEL_DIR)/$* $(MODEL_DIR)/$*.c -lpthread
	timeout 300 $(MODEL_DIR)/$* > $(MODEL_DIR)/$*.log 2>&1; echo "exit $$?" >> $(MODEL_DIR)/$*.log
	@grep -q '^exit 0$$' $(MODEL_DIR)/$*.log || { echo "model: $* failed or ran out of time, see $(MODEL_DIR)/$*.log"; exit 1; }
	@grep -q 'No error found' $(MODEL_DIR)/$*.log || { echo "model: $* reports an error, see $(MODEL_DIR)/$*.log"; exit 1; }
	@grep -E 'states, .* rules fired' $(MODEL_DIR)/$*.log | tee $@
