set input_db 2_6_grid
source flow/load.tcl

# port buffers
# synthesis buffers are dropped so that placement sees the logic alone, and every port that
# switches gets a buffer of its own.
remove_buffers
buffer_ports -inputs -outputs

global_placement -timing_driven -density $place_density

estimate_parasitics -placement
report_worst_slack -max
report_tns
# supply pins of the new cells
global_connect

write_db $flow_dir/3_1_global_place.odb
