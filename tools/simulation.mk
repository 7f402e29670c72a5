# Testbench runs in Poppy

POPPY_DIR := $(BUILD)/bench/poppy
POPPY_SEED ?= 1

.PHONY: bench-sim

# Run every entry of the bench as the Verilator rule does, one Poppy call each
bench-sim:
	@mkdir -p $(POPPY_DIR)
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	  poppy sim -f tb/bench.f -DFUNCTIONAL --top lluta_trg_tb --seed $(POPPY_SEED) \
	    --threads $(THREADS) --cache $(POPPY_DIR)/cache +test=$$run +period_ns=6.666 \
	    > $(POPPY_DIR)/$$run.log 2>&1; \
	  status=$$?; \
	  if [ $$status -eq 0 ] && [ "$$(tail -1 $(POPPY_DIR)/$$run.log)" = "BENCH PASS" ]; then \
	    result=pass; else result=FAIL; failed=1; fi; \
	  printf '%-12s %-5s %s\n' $$run $$result "$$(grep -h 'checks,' $(POPPY_DIR)/$$run.log)"; \
	done; \
	exit $$failed

# four_state_gates_run FILE_LIST TOP
# Runs a netlist in four states from X with the kit's cell models, their
# specify blocks left out, and exits with 1 on $error.
four_state_gates_run = poppy sim -f $(1) -DFUNCTIONAL -nospecify --top $(2) --seed 1 --threads $(THREADS)
