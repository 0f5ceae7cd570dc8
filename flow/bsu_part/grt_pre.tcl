# Routing resources
# The platform holds back a quarter of every layer for detailed routing. M4 and M5 carry no pin
# access here, so they keep less in reserve, and M2 and M3 a fifth. At a quarter, single gcells
# beside the query store stayed over capacity.
set_global_routing_layer_adjustment M2-M3 0.20
set_global_routing_layer_adjustment M4-M5 0.15
