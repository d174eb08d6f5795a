source flow/settings.tcl
read_db $flow_dir/6_2_ready_route.odb
source flow/swap_masters.tcl
apply_swaps $flow_dir/reports/ready_repair_swaps.txt ready_repair
write_db $flow_dir/6_3_ready_repair.odb
