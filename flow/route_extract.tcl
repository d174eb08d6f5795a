source flow/settings.tcl
read_db $flow_dir/5_2_route.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $flow_dir/5_2_route.spef
