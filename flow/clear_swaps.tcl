source flow/settings.tcl
read_db $flow_dir/6_2_clear_route.odb
source flow/swap_masters.tcl
apply_swaps $flow_dir/reports/clear_repair_swaps.txt clear_repair
write_db $flow_dir/6_3_clear_repair.odb
