# Deep-delay top level routing settings and steps

# As lluta_trg, with the derivative's RAMs from its settings
source $::env(FLOW_ROOT)/flow/lluta_trg/route.tcl
