# Deep-delay top level, scan shift

# The deep-delay top has the ports, clocks, budgets and exceptions of
# lluta_trg. Only the sample clock differs: 133 MHz, since the 512-word
# RAMs read in 6.62 ns at the slow corner. Every one-period bound follows
# the period.
set smp_period 7.5
source constraints/lluta_trg.shift.sdc
