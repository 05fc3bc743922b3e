# Testbench targets

BENCH_DIR := $(BUILD)/tb
BENCH_RTL = rtl/rdc_pkg.sv $(wildcard rtl/lib/*.sv) $(sort $(wildcard rtl/slice/*_pkg.sv)) \
            $(filter-out %_pkg.sv,$(wildcard rtl/slice/*.sv)) $(wildcard rtl/top/*.sv) $(wildcard models/*.sv) \
            $(wildcard models/*.v)
BENCH_SOURCES := tb/rdc_tb_pkg.sv tb/rdc_apb_master.sv tb/rdc_tb.sv
BENCH_INCLUDES := tb/rdc_reference_model.svh tb/rdc_host_model.svh tb/rdc_tb_runs.svh
BENCH_RUNS := workload workload_thresh1 hit_latency line_eviction credits tag_pool parking core_reset apb_reset \
              reset_sweep macro_models random scan_shift
BENCH_PERIOD := 0.952
BENCH_JOBS ?= 2
BENCH_BINARY := $(BENCH_DIR)/verilator/Vrdc_tb

.PHONY: bench bench-build bench-four-state

# Build the bench once
$(BENCH_BINARY): $(BENCH_RTL) $(BENCH_SOURCES) $(BENCH_INCLUDES)
	@mkdir -p $(BENCH_DIR)
	@echo "bench: building in $(BENCH_DIR)/verilator"
	verilator --binary --timing -j $(BENCH_JOBS) -Wno-fatal --timescale 1ns/1ps --top-module rdc_tb -Itb \
	  -Mdir $(BENCH_DIR)/verilator $(BENCH_RTL) $(BENCH_SOURCES) > $(BENCH_DIR)/build.log 2>&1 \
	  || (tail -30 $(BENCH_DIR)/build.log; exit 1)

bench-build: $(BENCH_BINARY)

# Run every run and count the results
bench: $(BENCH_BINARY)
	@passed=0; failed=0; \
	for run in $(BENCH_RUNS); do \
	  start=$$(date +%s.%N); \
	  $(BENCH_BINARY) +test=$$run +period_ns=$(BENCH_PERIOD) > $(BENCH_DIR)/$$run.log 2>&1; \
	  status=$$?; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  if [ $$status -eq 0 ] && [ "$$(grep -v "^- " $(BENCH_DIR)/$$run.log | tail -n 1)" = "BENCH PASS" ] && \
	     ! grep -q "BENCH FAIL" $(BENCH_DIR)/$$run.log; then \
	    passed=$$((passed + 1)); result=pass; \
	  else \
	    failed=$$((failed + 1)); result=FAIL; \
	  fi; \
	  grep -h "^FIGURE" $(BENCH_DIR)/$$run.log | sed 's/^/  /'; \
	  printf "%-18s %s %6.1f s\n" $$run $$result $$seconds; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Runs that signoff/pending lists as known misses: each must still fail, and a row whose run passes must go
BENCH_PENDING = $(shell sed -n 's/^bench-\([a-z0-9_]*\) .*/\1/p' signoff/pending 2>/dev/null)

.PHONY: bench-pending
bench-pending: $(BENCH_BINARY)
	@if [ -z "$(BENCH_PENDING)" ]; then echo "bench-pending: signoff/pending lists no run"; exit 0; fi; \
	passing=0; \
	for run in $(BENCH_PENDING); do \
	  $(BENCH_BINARY) +test=$$run +period_ns=$(BENCH_PERIOD) > $(BENCH_DIR)/$$run.log 2>&1; \
	  status=$$?; \
	  grep -h "^BENCH FAIL cycle" $(BENCH_DIR)/$$run.log | sed 's/^/  /'; \
	  if [ $$status -eq 0 ] && [ "$$(grep -v "^- " $(BENCH_DIR)/$$run.log | tail -n 1)" = "BENCH PASS" ]; then \
	    passing=$$((passing + 1)); printf "%-18s passes: remove its row from signoff/pending\n" $$run; \
	  else \
	    printf "%-18s FAIL, listed in signoff/pending\n" $$run; \
	  fi; \
	done; \
	test $$passing -eq 0

# The same runs in the four-state simulator that tools/ names
bench-four-state: $(BENCH_RTL) $(BENCH_SOURCES) $(BENCH_INCLUDES)
	@if [ -z "$(SIMULATOR)" ]; then echo "bench-four-state: SIMULATOR is not set in tools/tools.mk"; exit 1; fi
	@mkdir -p $(BENCH_DIR)/four_state
	@printf "%s\n" $(SIMULATOR_INCLUDE)tb $(BENCH_RTL) $(BENCH_SOURCES) > $(BENCH_DIR)/four_state/files.f
	@passed=0; failed=0; \
	for run in $(BENCH_RUNS); do \
	  start=$$(date +%s.%N); \
	  $(SIMULATOR) $(SIMULATOR_FLAGS) $(SIMULATOR_FILES) $(BENCH_DIR)/four_state/files.f $(SIMULATOR_TOP) rdc_tb \
	    +test=$$run +period_ns=$(BENCH_PERIOD) > $(BENCH_DIR)/four_state/$$run.log 2>&1; \
	  status=$$?; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  if [ $$status -eq 0 ] && [ "$$(grep -v "^- " $(BENCH_DIR)/four_state/$$run.log | tail -n 1)" = "BENCH PASS" ] && \
	     ! grep -q "BENCH FAIL" $(BENCH_DIR)/four_state/$$run.log; then \
	    passed=$$((passed + 1)); result=pass; \
	  else \
	    failed=$$((failed + 1)); result=FAIL; \
	  fi; \
	  printf "%-18s %s %6.1f s\n" $$run $$result $$seconds; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Coverage and mutants of each level for CI, four cores each
SIGNOFF ?= signoff
SIGNOFF_CORES ?= 4
BENCH_LEVELS := rdc_slice rdc_top

.PHONY: $(foreach level,$(BENCH_LEVELS),check-coverage-$(level) check-mutants-$(level))

$(foreach level,$(BENCH_LEVELS),check-coverage-$(level)): check-coverage-%:
	$(SIGNOFF) run signoff/$*.toml -j $(SIGNOFF_CORES) --only lock,design,bench,coverage --out $(BUILD)/check/$@

$(foreach level,$(BENCH_LEVELS),check-mutants-$(level)): check-mutants-%:
	$(SIGNOFF) run signoff/$*.toml -j $(SIGNOFF_CORES) --only lock,design,bench,mutants --out $(BUILD)/check/$@

# Reset edges of the slice and the top from random start states and from all ones
RESET_EDGES_DIR := $(BUILD)/tb/reset_edges
RESET_EDGES_BINARY := $(RESET_EDGES_DIR)/verilator/Vrdc_reset_edges_tb
RESET_EDGES_STARTS := 1 2 3 4 5 6 7 8 ones

.PHONY: reset-edges reset-edges-early

$(RESET_EDGES_BINARY): $(BENCH_RTL) tb/rdc_tb_pkg.sv tb/rdc_reset_edges_tb.sv $(BENCH_INCLUDES)
	@mkdir -p $(RESET_EDGES_DIR)
	@echo "reset edges: building in $(RESET_EDGES_DIR)/verilator"
	verilator --binary --timing -j $(BENCH_JOBS) -Wno-fatal --timescale 1ns/1ps --x-initial unique \
	  --x-assign unique --top-module rdc_reset_edges_tb -Itb -Mdir $(RESET_EDGES_DIR)/verilator $(BENCH_RTL) \
	  tb/rdc_tb_pkg.sv tb/rdc_reset_edges_tb.sv > $(RESET_EDGES_DIR)/build.log 2>&1 \
	  || (tail -30 $(RESET_EDGES_DIR)/build.log; exit 1)

# Run every start state against the edges that the testbench package states
reset-edges: $(RESET_EDGES_BINARY)
	@passed=0; failed=0; \
	for start in $(RESET_EDGES_STARTS); do \
	  if [ $$start = ones ]; then state="+verilator+rand+reset+1"; else state="+verilator+rand+reset+2 +verilator+seed+$$start"; fi; \
	  $(RESET_EDGES_BINARY) $$state $(RESET_EDGES_ARGS) > $(RESET_EDGES_DIR)/$$start.log 2>&1; \
	  status=$$?; \
	  grep -h "outputs low from" $(RESET_EDGES_DIR)/$$start.log | sed "s/^reset edges:/  start $$start:/"; \
	  if [ $$status -eq 0 ] && grep -q "^RESET_EDGES PASS" $(RESET_EDGES_DIR)/$$start.log; then \
	    passed=$$((passed + 1)); \
	  else \
	    failed=$$((failed + 1)); grep -h "^RESET_EDGES FAIL\|Error" $(RESET_EDGES_DIR)/$$start.log | sed 's/^/  /'; \
	  fi; \
	done; \
	echo "reset edges: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Show that the check fails when each level is held to one edge earlier than measured
reset-edges-early: $(RESET_EDGES_BINARY)
	@if $(MAKE) --no-print-directory reset-edges RESET_EDGES_ARGS="+slice_edge=2 +top_edge=4" \
	    > $(RESET_EDGES_DIR)/early.out 2>&1; then \
	  cat $(RESET_EDGES_DIR)/early.out; echo "reset-edges-early: the check passed one edge early: FAIL"; exit 1; \
	fi; \
	cat $(RESET_EDGES_DIR)/early.out; \
	if grep -q "FAIL rdc_slice" $(RESET_EDGES_DIR)/early.out && grep -q "FAIL rdc_top" $(RESET_EDGES_DIR)/early.out; then \
	  echo "reset-edges-early: the check failed on both levels: PASS"; \
	else \
	  echo "reset-edges-early: the check did not fail on both levels: FAIL"; exit 1; \
	fi
