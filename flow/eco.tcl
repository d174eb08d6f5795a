set input_db 6_final
source flow/load.tcl
set block [ord::get_db_block]

# the routed wires' parasitics
set ::clock_tree_built 1
foreach corner {slow fast} {
  read_spef -corner $corner $flow_dir/6_final.spef
}

# constraints at 1,000 ps
# Read over the flow's constraints, so that scan_en is held at 0 as in the functional mode.
read_sdc eco/perlite_func.sdc
set_propagated_clock [all_clocks]
puts "eco: before the round"
report_worst_slack -max
report_worst_slack -min
report_tns -max
puts "eco: worst endpoints before the round"
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end
puts "eco: worst path before the round"
report_checks -path_delay max -format full_clock_expanded -digits 1

# cells before the round
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# threshold swaps on the failing paths
# A threshold's twin has the same outline and pins, so the routed wires can stand. The
# resizer's swaps mark their nets for the global router, which crashes when it holds no
# routing grid, so the incremental session is opened first.
set eco_setup_margin 10
global_route -start_incremental
repair_timing -setup -setup_margin $eco_setup_margin -sequence vt_swap -skip_last_gasp

# every change must be a swap in place
set swaps {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} {
    error "eco: $name is a new cell"
  }
  lassign [dict get $cells_before $name] master location orient
  set new_master [[$inst getMaster] getName]
  if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
    error "eco: $name has moved"
  }
  if {$new_master ne $master} {
    if {[regsub {_ASAP7_75t_(L|SL|R)$} $master {}] ne [regsub {_ASAP7_75t_(L|SL|R)$} $new_master {}]} {
      error "eco: $name changed from $master to $new_master, which is no threshold swap"
    }
    lappend swaps [list $name $master $new_master]
  }
}
if {[llength [$block getInsts]] != [dict size $cells_before]} {
  error "eco: cells were removed"
}
puts "eco: [llength $swaps] threshold swaps"
set kinds {}
foreach swap $swaps {
  lassign $swap name master new_master
  regexp {_ASAP7_75t_(L|SL|R)$} $master -> from
  regexp {_ASAP7_75t_(L|SL|R)$} $new_master -> to
  dict incr kinds "$from to $to"
}
foreach kind [lsort [dict keys $kinds]] {
  puts "eco: threshold swaps $kind: [dict get $kinds $kind]"
}
file mkdir $flow_dir/reports
set report [open $flow_dir/reports/eco_swaps.txt w]
foreach swap $swaps {
  puts $report [join $swap " "]
}
close $report

# the swaps on the routed database
# The resizer's own swaps took up the wires of every net on a swapped cell in this session
# (93 nets in run eco_1), so the list is applied by a session of its own to the untouched
# database, where a plain swap of masters keeps every wire.
exec openroad -no_init -threads $::env(THREADS) -exit flow/eco_apply.tcl >@ stdout 2>@ stderr
