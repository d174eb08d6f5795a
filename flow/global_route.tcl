set input_db 4_2_cts_repair
source flow/load.tcl

# global route estimate
# The layer values are fitted on a routed database's extraction, and the margin is the hold
# difference that remained after the fit (runs/rc_calibration.rst).
source flow/route_rc.tcl
set route_hold_margin 10
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints
file mkdir $flow_dir/reports

# global route
set_routing_layers -signal $global_route_layers -clock $clock_layers
foreach {layer adjustment} $global_route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 50 -congestion_report_file $flow_dir/reports/congestion.rpt -verbose
estimate_parasitics -global_routing
puts "before repair"
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min

# repair on routed parasitics
repair_design -slew_margin $route_slew_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $flow_dir/reports/congestion_repair_design.rpt
estimate_parasitics -global_routing

repair_timing -setup -setup_margin $timing_setup_margin
source flow/repair_hold.tcl
repair_hold_by_mode $route_hold_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $flow_dir/reports/congestion_repair_timing.rpt
check_placement -verbose
global_connect

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 1
report_checks -path_delay min -scenes fast -group_path_count 10 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

write_db $flow_dir/5_1_global_route.odb
