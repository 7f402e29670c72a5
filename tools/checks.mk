# Simulator of the own checks

# four_state_run FILE_LIST TOP
# Runs in four states from X with the SRAMs' functional models, and exits
# with 1 on $error.
four_state_run = poppy sim -f $(1) -DFUNCTIONAL --top $(2) --seed 1

# bank_reads_run FILE_LIST TOP
# Runs the partition's bank test in four states with the SRAMs' functional
# models, and exits with 1 on $fatal.
bank_reads_run = poppy sim -f $(1) -DFUNCTIONAL --top $(2) --seed 1 --threads $(THREADS)
