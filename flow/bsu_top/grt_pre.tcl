# Routing resources
# The platform holds back a quarter of every layer for detailed routing. In the spine the vertical
# wires below the north units need more of it.
set_global_routing_layer_adjustment M2-M3 0.05
set_global_routing_layer_adjustment M4-M7 0.05
