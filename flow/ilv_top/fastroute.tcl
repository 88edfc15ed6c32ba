# ----------------------------------------------------------------------------
# fastroute.tcl : global routing capacity and layers of ilv_top
# ----------------------------------------------------------------------------

# The crossings into the SRAM channels and under the lanes run on the
# horizontal layers, where the platform's reserve of a quarter left several
# hundred gcell edges over capacity though every one had tracks free. The
# horizontal layers keep 10% back and the vertical ones the platform's 25%.
set_global_routing_layer_adjustment M2 0.10
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4 0.10
set_global_routing_layer_adjustment M5 0.25
set_global_routing_layer_adjustment M6 0.10
set_global_routing_layer_adjustment M7 0.25

set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
