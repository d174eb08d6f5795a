# timing of revision 1.2's route, repaired by threshold swaps alone
# The swaps are chosen on the extracted wires and applied by a session of their own to the
# untouched database, as in the repair after routing (flow/route_swaps.tcl).
source flow/settings.tcl
set ::env(ROUTE_REPAIR_INPUT) 6_2_ready_route
file delete -force $flow_dir/6_2_ready_route.spef
exec openroad -no_init -threads $::env(THREADS) -exit flow/route_extract.tcl >@ stdout 2>@ stderr

set input_db 6_2_ready_route
source flow/load.tcl
set block [ord::get_db_block]
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $flow_dir/6_2_ready_route.spef
}
read_constraints
puts "ready_repair: before the swaps"
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_checks -path_delay max -group_path_count 10 -format end
report_checks -through [get_pins ready_*/Y] -path_delay max -format full_clock_expanded -digits 1
report_checks -through [get_pins ready_*/Y] -path_delay min -scenes fast -format full_clock_expanded -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental
repair_timing -setup -setup_margin $timing_setup_margin -sequence vt_swap -skip_last_gasp

# only swaps in place
set swaps {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} {
    error "ready_repair: $name is a new cell"
  }
  set master [dict get $cells_before $name]
  set new_master [[$inst getMaster] getName]
  if {$new_master ne $master} {
    lappend swaps [list $name $master $new_master]
  }
}
set out [open $flow_dir/reports/ready_repair_swaps.txt w]
foreach swap $swaps {
  puts $out [join $swap " "]
}
close $out
puts "ready_repair: [llength $swaps] threshold swaps"
exec openroad -no_init -threads $::env(THREADS) -exit flow/ready_swaps.tcl >@ stdout 2>@ stderr
