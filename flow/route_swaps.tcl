source flow/settings.tcl
read_db $flow_dir/$::env(ROUTE_REPAIR_INPUT).odb
source flow/swap_masters.tcl
apply_swaps $flow_dir/reports/route_repair_swaps.txt route_repair
write_db $flow_dir/5_3_route_repair.odb
