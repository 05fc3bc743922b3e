# Murphi models of the queue protocol

MODEL_DIR := $(BUILD)/model
MODEL_NAMES := queue_protocol queue_pipeline
MODEL_THREADS := 4
MODEL_CC := cc -std=c11 -O2 -mcx16

.PHONY: model
model: $(foreach name,$(MODEL_NAMES),$(MODEL_DIR)/$(name).pass)

# Check that the model checker is installed
$(MODEL_DIR)/.rumur:
	@command -v rumur >/dev/null || { echo "model: rumur not found, install it with apt-get install rumur" >&2; exit 1; }
	@mkdir -p $(MODEL_DIR)
	@rumur --version > $@

# Generate each checker
$(MODEL_DIR)/%.c: model/%.m $(MODEL_DIR)/.rumur
	@echo "model: generating the $* checker"
	@rumur --threads $(MODEL_THREADS) --deadlock-detection stuck --output $@ $<

# Compile it
$(MODEL_DIR)/%.bin: $(MODEL_DIR)/%.c
	@echo "model: compiling the $* checker"
	@$(MODEL_CC) -o $@ $< -lpthread

# Run it and keep the log
$(MODEL_DIR)/%.pass: $(MODEL_DIR)/%.bin
	@echo "model: checking $*, log in $(MODEL_DIR)/$*.log"
	@rm -f $@
	@start=$$(date +%s); \
	$< > $(MODEL_DIR)/$*.log 2>&1; status=$$?; \
	elapsed=$$(( $$(date +%s) - start )); \
	grep -E "states, .* rules fired" $(MODEL_DIR)/$*.log | sed "s/^[[:space:]]*/model: $*: /"; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $(MODEL_DIR)/$*.log; then \
	  grep -A3 "error trace for the error" $(MODEL_DIR)/$*.log | sed "s/^[[:space:]]*/model: $*: /"; \
	  echo "model: $* FAILED after $$elapsed s" >&2; exit 1; \
	fi; \
	echo "model: $* passed in $$elapsed s" | tee $@
