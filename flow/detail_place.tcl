set input_db 3_2_repair
source flow/load.tcl

detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 1
report_design_area
# supply pins of the new cells
global_connect

write_db $flow_dir/3_3_placed.odb
