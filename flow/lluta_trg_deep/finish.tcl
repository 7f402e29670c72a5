# Deep-delay top level hand-off

# As lluta_trg, with the derivative's RAMs from its settings
source $::env(FLOW_ROOT)/flow/lluta_trg/finish.tcl
