# ROUTING LAYER CAPACITY
# The signal layers, Metal2 to Metal5, are set in the floorplan. Derated capacity leaves
# room for the detailed router, most of all on the crowded lower layers at the cell pins.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
