# Murphi models of the queue protocol

MODEL_DIR := $(BUILD)/model
MODEL_NAMES := queue_protocol queue_pipeline queue_pipeline_burst
MODEL_THREADS := 4
MODEL_CC := cc -std=c11 -O2 -mcx16

.PHONY: model MODEL_FORCE
.PRECIOUS: $(MODEL_DIR)/%.c $(MODEL_DIR)/%.bin $(MODEL_DIR)/%.m
model: $(foreach name,$(MODEL_NAMES),$(MODEL_DIR)/$(name).pass)

# Check that the model checker is installed
$(MODEL_DIR)/.rumur:
	@command -v rumur >/dev/null || { echo "model: rumur not found, install it with apt-get install rumur" >&2; exit 1; }
	@mkdir -p $(MODEL_DIR)
	@rumur --version > $@

# Pipeline model with one queue that asks for up to three packets
BURST_EDIT := s/^  ASKING_COUNT: 2;/  ASKING_COUNT: 1;/; s/^  REQUEST_LIMIT: 2;/  REQUEST_LIMIT: 3;/
$(MODEL_DIR)/queue_pipeline_burst.m: model/queue_pipeline.m $(MODEL_DIR)/.rumur
	@sed -e '$(BURST_EDIT)' $< > $@
	@grep -q "^  ASKING_COUNT: 1;" $@ && grep -q "^  REQUEST_LIMIT: 3;" $@ || { echo "model: burst size edit matched nothing" >&2; rm -f $@; exit 1; }

# Generate each checker
$(MODEL_DIR)/%.c: model/%.m $(MODEL_DIR)/.rumur
	@echo "model: generating the $* checker"
	@rumur --threads $(MODEL_THREADS) --pack-state off --deadlock-detection stuck --output $@ $<

$(MODEL_DIR)/%.c: $(MODEL_DIR)/%.m
	@echo "model: generating the $* checker"
	@rumur --threads $(MODEL_THREADS) --pack-state off --deadlock-detection stuck --output $@ $<

# Compile it
$(MODEL_DIR)/%.bin: $(MODEL_DIR)/%.c
	@echo "model: compiling the $* checker"
	@$(MODEL_CC) -o $@ $< -lpthread

# Run it and keep the log, on every make model
$(MODEL_DIR)/%.pass: $(MODEL_DIR)/%.bin MODEL_FORCE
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

MODEL_FORCE:

# Mutants: each drops one rule of the specification, and its checker must report an error
MODEL_MUTANTS := no_room_limit no_protocol_owner_check no_second_forward no_lost_compare hit_past_parked \
  drop_clears_wanted no_park_forward no_park_last_skip no_removal_forward not_ready_behind
MUTANT_MODEL_no_room_limit := queue_protocol
MUTANT_EDIT_no_room_limit := s/& queue_state\[q\].cached <= 2$$//
MUTANT_MODEL_no_protocol_owner_check := queue_protocol
MUTANT_EDIT_no_protocol_owner_check := s/if queue_state\[q\].line_valid & !holds_line(q) then/if false then/
MUTANT_MODEL_no_second_forward := queue_pipeline
MUTANT_EDIT_no_second_forward := s/elsif forward_2.valid & forward_2.queue = q then/elsif false then/
MUTANT_MODEL_no_lost_compare := queue_pipeline
MUTANT_EDIT_no_lost_compare := s/if update.kind = EVENT_DROP | drop.valid & drop.queue = q then/if update.kind = EVENT_DROP then/
MUTANT_MODEL_hit_past_parked := queue_pipeline
MUTANT_EDIT_hit_past_parked := s/if value.cached = 0 | value.parked then/if value.cached = 0 then/
MUTANT_MODEL_drop_clears_wanted := queue_pipeline
MUTANT_EDIT_drop_clears_wanted := s/(!forward_1.drop | forward_1.value.parked) & read_wanted/!forward_1.drop \& read_wanted/
MUTANT_MODEL_no_park_forward := queue_pipeline
MUTANT_EDIT_no_park_forward := s/if park & before\[e\].valid & before\[e\].queue = q & before\[e\].tail then/if false then/
MUTANT_MODEL_no_park_last_skip := queue_pipeline
MUTANT_EDIT_no_park_last_skip := s/return candidate.valid & !(park_last.valid & park_last.entry = candidate.entry);/return candidate.valid;/
MUTANT_MODEL_no_removal_forward := queue_pipeline
MUTANT_EDIT_no_removal_forward := s/pick.entry_valid := before\[e\].valid & !(remove & update.entry = e);/pick.entry_valid := before[e].valid;/
MUTANT_MODEL_not_ready_behind := queue_pipeline
MUTANT_EDIT_not_ready_behind := s/parking\[park_entry\].ready := value.cached != 0;/parking[park_entry].ready := false;/

.PHONY: model-mutants
model-mutants: $(foreach name,$(MODEL_MUTANTS),$(MODEL_DIR)/mutants/$(name).fail)

# Build the mutant, check that the edit applied, and expect an error within five minutes
$(MODEL_DIR)/mutants/%.fail: $(MODEL_DIR)/.rumur MODEL_FORCE
	@mkdir -p $(MODEL_DIR)/mutants
	@rm -f $@
	@echo "model: mutant $* of $(MUTANT_MODEL_$*)"
	@sed -e '$(MUTANT_EDIT_$*)' model/$(MUTANT_MODEL_$*).m > $(MODEL_DIR)/mutants/$*.m
	@! cmp -s model/$(MUTANT_MODEL_$*).m $(MODEL_DIR)/mutants/$*.m || { echo "model: mutant $*: edit matched nothing" >&2; exit 1; }
	@rumur --threads $(MODEL_THREADS) --pack-state off --deadlock-detection stuck --output $(MODEL_DIR)/mutants/$*.c $(MODEL_DIR)/mutants/$*.m
	@$(MODEL_CC) -o $(MODEL_DIR)/mutants/$*.bin $(MODEL_DIR)/mutants/$*.c -lpthread
	@timeout 300 $(MODEL_DIR)/mutants/$*.bin > $(MODEL_DIR)/mutants/$*.log 2>&1; status=$$?; \
	if [ $$status -eq 124 ] || ! grep -q "error(s) found" $(MODEL_DIR)/mutants/$*.log; then \
	  echo "model: mutant $* FAILED: no error found (exit $$status)" >&2; exit 1; \
	fi; \
	grep -A2 "error trace for the error" $(MODEL_DIR)/mutants/$*.log | tail -1 | sed "s/^[[:space:]]*/model: mutant $*: caught: /" | tee $@
