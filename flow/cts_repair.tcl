set input_db 4_1b_scan_restitch
source flow/load.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# port budgets against the built tree
set ::clock_tree_built 1
read_constraints

# slew, capacitance and fanout
repair_design
estimate_parasitics -placement

# setup, LVT first and SLVT only for what is left
set slvt_cells [get_lib_cells *_ASAP7_75t_SL]
set_dont_use $slvt_cells
repair_timing -setup -setup_margin $timing_setup_margin -skip_last_gasp
unset_dont_use $slvt_cells
set_dont_use [get_lib_cells $dont_use_cells]
estimate_parasitics -placement
if {[sta::worst_slack_cmd max] < $timing_setup_margin * 1e-12} {
  repair_timing -setup -setup_margin $timing_setup_margin
  estimate_parasitics -placement
}

# hold
source flow/repair_hold.tcl
slow_hold_paths 30
estimate_parasitics -placement
repair_hold_by_mode $timing_hold_margin 1

# legal places for the new cells
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 1
report_checks -path_delay min -scenes fast -group_path_count 10 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

# cells by threshold
set counts {L 0 SL 0 R 0}
set total 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  incr total
  if {[regexp {_ASAP7_75t_(L|SL|R)$} [$master getName] -> tag]} {
    dict incr counts $tag
  }
}
puts [format "cells: %d, LVT %d, SLVT %d (%.1f%%), RVT %d" $total [dict get $counts L] \
  [dict get $counts SL] [expr {100.0 * [dict get $counts SL] / $total}] [dict get $counts R]]

write_db $flow_dir/4_2_cts_repair.odb
