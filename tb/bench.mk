# Testbench: build and run every run in Verilator

BENCH_DIR := $(BUILD)/bench
BENCH_BIN := $(BENCH_DIR)/obj/lluta_trg_tb
BENCH_RUNS ?= workload impulse corrections apply coef_reset resets coef_busy delays pulse ring scan reset_assert
BENCH_SOURCES := $(shell cat rtl/rtl.f) model/lluta_model_pkg.sv tb/lluta_trg_tb.sv \
  tb/lluta_trg_tests.svh tb/cells/sg13g2_slgcp_1.v tb/cells/sg13g2_mux2_2.v

.PHONY: bench bench-build

bench-build: $(BENCH_BIN)

$(BENCH_BIN): $(BENCH_SOURCES) tb/bench.f tb/testbench.f rtl/rtl.f
	@mkdir -p $(BENCH_DIR)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
	  -j $(THREADS) --top-module lluta_trg_tb -f tb/bench.f \
	  --Mdir $(BENCH_DIR)/obj -o lluta_trg_tb > $(BENCH_DIR)/build.log 2>&1 \
	  || (tail -30 $(BENCH_DIR)/build.log; exit 1)

# Run each entry as the sign-off does, from the project root, and fail on any run
bench: $(BENCH_BIN)
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	  start=$$(date +%s.%N); \
	  $(BENCH_BIN) +test=$$run +period_ns=6.666 > $(BENCH_DIR)/$$run.log 2>&1; \
	  end=$$(date +%s.%N); \
	  last=$$(tail -1 $(BENCH_DIR)/$$run.log); \
	  if [ "$$(grep -v '^- ' $(BENCH_DIR)/$$run.log | tail -1)" = "BENCH PASS" ] && \
	     ! grep -q 'BENCH FAIL\|%Error\|Assertion failed' $(BENCH_DIR)/$$run.log; then \
	    result=pass; else result=FAIL; failed=1; fi; \
	  printf '%-12s %-5s %6.2f s  %s\n' $$run $$result $$(echo "$$end - $$start" | bc) \
	    "$$(grep -h '^FIGURE\|checks,' $(BENCH_DIR)/$$run.log | tr '\n' ' ')"; \
	done; \
	exit $$failed
