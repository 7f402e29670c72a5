# Deep-delay top level clock trees

# As lluta_trg, with the derivative's RAMs from its settings
source $::env(FLOW_ROOT)/flow/lluta_trg/clock.tcl
