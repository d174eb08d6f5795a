set input_db 6_final
source flow/load.tcl
set block [ord::get_db_block]

# threshold swaps chosen by the eco stage
source flow/swap_masters.tcl
apply_swaps $flow_dir/reports/eco_swaps.txt eco_apply

# views of the changed block
write_db $flow_dir/7_eco.odb
write_def $flow_dir/7_eco.def
write_verilog $flow_dir/7_eco.v

# timing on the extracted wires at 1,000 ps
set ::clock_tree_built 1
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $flow_dir/7_eco.spef
foreach corner {slow fast} {
  read_spef -corner $corner $flow_dir/7_eco.spef
}
read_sdc eco/perlite_func.sdc
set_propagated_clock [all_clocks]

# hold in each mode
# The swaps only speed cells up, so hold is checked, not repaired: a miss stops the stage.
foreach {mode scan_enable} {shift 1 func 0} {
  set_case_analysis $scan_enable [get_ports scan_en]
  set hold_slack [expr {[sta::worst_slack_cmd min] * 1e12}]
  puts "eco_apply: hold in mode $mode [format %.2f $hold_slack] ps"
  if {$hold_slack < 0} {
    report_checks -path_delay min -group_path_count 10 -format end
    error "eco_apply: hold fails in mode $mode"
  }
}
write_sdc $flow_dir/7_eco.sdc

puts "eco_apply: after the round"
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 1
report_checks -path_delay min -scenes fast -group_path_count 10 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
