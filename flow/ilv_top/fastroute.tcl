# ----------------------------------------------------------------------------
# fastroute.tcl : global routing capacity and layers of ilv_top
# ----------------------------------------------------------------------------

# The crossings into the SRAM channels and under the lanes run on the
# horizontal layers, where a quarter held back left a few hundred gcell
# edges over capacity though every one had tracks free. Those layers keep
# 15% back and the rest keep the platform's 25%.
set_global_routing_layer_adjustment M2 0.15
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4 0.10
set_global_routing_layer_adjustment M5 0.25
set_global_routing_layer_adjustment M6 0.10
set_global_routing_layer_adjustment M7 0.25

set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
