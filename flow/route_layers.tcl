# the wires of over 500 pins leave each pin channel between facing memories
# at its north end, and those that cross the memories run on M5 and M6; the
# channels hold no cells and M2 is 11% used, so the layers keep less in
# reserve than the platform's 25%, least on M3 and M5, which run north
set_global_routing_layer_adjustment M2 0.20
set_global_routing_layer_adjustment M3 0.10
set_global_routing_layer_adjustment M5 0.10
set_global_routing_layer_adjustment M6 0.15
