# Testbench: build and run every run in Verilator

BENCH_RUNS ?= workload impulse corrections apply coef_reset resets coef_busy delays pulse ring scan reset_assert
BENCH_TB_SOURCES := model/lluta_model_pkg.sv tb/lluta_trg_tb.sv tb/lluta_trg_tests.svh \
  tb/cells/sg13g2_slgcp_1.v tb/cells/sg13g2_mux2_2.v tb/testbench.f

# lluta_trg: 256-word delay lines, clk_smp at 6.666 ns
BENCH_DIR := $(BUILD)/bench
BENCH_BIN := $(BENCH_DIR)/obj/lluta_trg_tb
BENCH_SOURCES := $(shell cat rtl/rtl.f) rtl/top/lluta_trg_ports_body.svh rtl/rtl.f tb/bench.f \
  $(BENCH_TB_SOURCES)

# lluta_trg_deep: 512-word delay lines, clk_smp at 7.5 ns
BENCH_DEEP_DIR := $(BUILD)/bench_deep
BENCH_DEEP_BIN := $(BENCH_DEEP_DIR)/obj/lluta_trg_tb
BENCH_DEEP_SOURCES := $(shell cat rtl/rtl_deep.f) rtl/top/lluta_trg_ports_body.svh rtl/rtl_deep.f \
  tb/bench_deep.f $(BENCH_TB_SOURCES)

# bench_build FILE_LIST, BUILD_DIR
define bench_build
	@mkdir -p $(2)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
	  -j $(THREADS) --top-module lluta_trg_tb -f $(1) \
	  --Mdir $(2)/obj -o lluta_trg_tb > $(2)/build.log 2>&1 \
	  || (tail -30 $(2)/build.log; exit 1)
endef

# bench_run BINARY, BUILD_DIR, PERIOD_NS
# Runs each entry as the sign-off does, from the project root, and fails on any run.
define bench_run
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	  start=$$(date +%s.%N); \
	  $(1) +test=$$run +period_ns=$(3) > $(2)/$$run.log 2>&1; \
	  end=$$(date +%s.%N); \
	  if [ "$$(grep -v '^- ' $(2)/$$run.log | tail -1)" = "BENCH PASS" ] && \
	     ! grep -q 'BENCH FAIL\|%Error\|Assertion failed' $(2)/$$run.log; then \
	    result=pass; else result=FAIL; failed=1; fi; \
	  printf '%-12s %-5s %6.2f s  %s\n' $$run $$result $$(echo "$$end - $$start" | bc) \
	    "$$(grep -h '^FIGURE\|checks,' $(2)/$$run.log | tr '\n' ' ')"; \
	done; \
	exit $$failed
endef

.PHONY: bench bench-build bench-deep bench-deep-build

bench-build: $(BENCH_BIN)

$(BENCH_BIN): $(BENCH_SOURCES)
	$(call bench_build,tb/bench.f,$(BENCH_DIR))

bench: $(BENCH_BIN)
	$(call bench_run,$(BENCH_BIN),$(BENCH_DIR),6.666)

bench-deep-build: $(BENCH_DEEP_BIN)

$(BENCH_DEEP_BIN): $(BENCH_DEEP_SOURCES)
	$(call bench_build,tb/bench_deep.f,$(BENCH_DEEP_DIR))

bench-deep: $(BENCH_DEEP_BIN)
	$(call bench_run,$(BENCH_DEEP_BIN),$(BENCH_DEEP_DIR),7.5)
