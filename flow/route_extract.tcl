source flow/settings.tcl
set input_db $::env(ROUTE_REPAIR_INPUT)
read_db $flow_dir/$input_db.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $flow_dir/$input_db.spef
