source [file dirname [info script]]/setup.tcl
load_stage place_detail
puts "route_estimate: [advance_macro_clocks] macro clock pins lead by $macro_advance ns"

# the router keeps room on the lower layers, which the cells' pins crowd
set_routing_layers -signal Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

global_route -allow_congestion -congestion_report_file $build/route_estimate_congestion.rpt
estimate_parasitics -global_routing
report_placed route_estimate
