# Global routing layers and capacity

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Crowded Metal2 slows detailed routing most, so it keeps the largest reserve.
# At 0.65 the global route ended 980 tracks over the reserve on 389 gcell
# edges, 947 of them on Metal2 at the mouths of the 90 um gaps between the
# bank columns, where the upright routes of a tile pass between its SRAMs. At
# 0.55, 3 tracks were left over, on single gcells under the TopMetal1 straps,
# whose via stacks down to the rails take Metal2 tracks. Every edge had free
# physical tracks both times. With the stacks narrowed in the power grid, no
# edge is left over.
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
