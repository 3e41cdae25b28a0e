# GLOBAL-ROUTE LAYER ADJUSTMENTS
# M2 carries the cells' pin access, so global routes are pushed up to M4 and M6, which have
# room to spare. The placer does not see these, since they are set only before global routing.
# The column feedthrough adds 719 vertical nets across the partition to the 888 of the broadcast,
# and with M3 at 0.35 and M5 at 0.25 they overflowed 2,964 times on M5 and 3 on M3 (R12b), so the
# vertical layers give up less.
set_global_routing_layer_adjustment M2 0.7
set_global_routing_layer_adjustment M3 0.2
set_global_routing_layer_adjustment M4 0.15
set_global_routing_layer_adjustment M5 0.1
set_global_routing_layer_adjustment M6 0.1
