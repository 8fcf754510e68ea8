# Trial global route of the placed top, to judge the floorplan's channels before the clock tree
read_db $::env(PLACED_DB)
set_global_routing_layer_adjustment M2-M7 0.25
set_routing_layers -signal M2-M7 -clock M2-M7
global_route -allow_congestion -congestion_report_file $::env(CONGESTION_REPORT) -verbose
