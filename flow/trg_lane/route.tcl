# Lane partition routing settings

# Share of each layer kept from global routing
# Metal2 and Metal3 keep a share of their tracks for pin access, which
# shortens detailed routing. The shares stay small, because the cells that
# the repairs add in the corridors beside the banks must still fit.
set_global_routing_layer_adjustment Metal2 0.4
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4-Metal5 0.05

