# fill back and the views of revision 1.2, as in the finish of release 1.0
set input_db 6_3_ready_repair
source flow/load.tcl
set block [ord::get_db_block]

# fill every row
# Plain fillers only, because decap cells placed after routing can break spacing to the wires.
# The placer fills beside each cell with its own threshold's implant, so every threshold's
# twin of the fill cells is offered.
set fillers {}
foreach tag $threshold_tags {
  foreach cell $fill_cells {
    lappend fillers [regsub {_L$} $cell _$tag]
  }
}
filler_placement $fillers
check_placement -verbose
global_connect

# views of the routed block
write_db $flow_dir/6_final.odb
write_def $flow_dir/6_final.def
write_verilog $flow_dir/6_final.v
write_sdc $flow_dir/6_final.sdc

# timing on extracted parasitics, one spef for each corner
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $flow_dir/6_final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $flow_dir/6_final.spef
}
read_constraints
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 1
report_checks -path_delay min -scenes fast -group_path_count 10 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
