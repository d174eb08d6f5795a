source flow/settings.tcl
read_db $flow_dir/5_1_global_route.odb
file mkdir $flow_dir/reports

set_routing_layers -signal $detail_route_bottom_layer-$top_signal_layer -clock $clock_layers
detailed_route -output_drc $flow_dir/reports/detail_route_drc.rpt -verbose 1

write_db $flow_dir/5_2_route.odb
