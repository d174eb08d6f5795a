set input_db 3_1b_scan_stitch
source flow/load.tcl
estimate_parasitics -placement

# slew, capacitance, fanout and long wires
repair_design

# setup
estimate_parasitics -placement
repair_timing -setup -setup_margin $timing_setup_margin

estimate_parasitics -placement
report_worst_slack -max
report_tns
# supply pins of the new cells
global_connect

write_db $flow_dir/3_2_repair.odb
