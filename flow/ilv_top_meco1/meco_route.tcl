# ----------------------------------------------------------------------------
# meco_route.tcl : route the changed nets among held wiring
# ----------------------------------------------------------------------------
# Every other net stands as special wiring here, which the router never
# moves, and the changed nets take M2 to M5 alone, so that V5 and the layers
# above keep their masks.

read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEF) {
  read_lef $lef
}
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(HELD_DEF)

set_global_routing_layer_adjustment M2 0.10
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4 0.10
set_global_routing_layer_adjustment M5 0.25
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-M5 -clock $::env(MIN_ROUTING_LAYER)-M5

global_route -congestion_report_file $::env(CONGESTION_REPORT) -verbose
detailed_route -output_drc $::env(DRC_REPORT) -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer M5 -droute_end_iter 64 -verbose 1

write_def $::env(ROUTED_DEF)
