# GLOBAL-ROUTE LAYER ADJUSTMENTS
# M2 carries the cells' pin access, so global routes are pushed up to M4 and M6, which have
# room to spare. The placer does not see these, since they are set only before global routing.
set_global_routing_layer_adjustment M2 0.7
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4 0.15
set_global_routing_layer_adjustment M5 0.25
set_global_routing_layer_adjustment M6 0.1
