# LAYER ADJUSTMENTS FOR GLOBAL ROUTING
# Global routing takes less off each layer than the floorplan's figures (a
# quarter off M2 to M5, a tenth off M6 and M7), which placement keeps. Read
# before each global route of the routing stages and of the ECO.
set_global_routing_layer_adjustment M2-M3 0.15
set_global_routing_layer_adjustment M4 0.1
set_global_routing_layer_adjustment M5 0.15
set_global_routing_layer_adjustment M6-M7 0.05
