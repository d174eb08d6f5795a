# route of the nets that the AXI ready mend opened
# First with every standing net held (flow/route_held.tcl), once and within ready_route_seconds.
# Where markers or held corners remain, the whole block is routed again from its guides, as
# the repair after routing does.
source flow/settings.tcl
source flow/route_held.tcl
set ready_route_seconds 1800
set ready_route_rounds 2
file mkdir $flow_dir/ready_route

set in [open $flow_dir/reports/ready_opened_nets.txt]
set open_names [split [string trim [read $in]] "\n"]
close $in
set start [clock seconds]
set result [route_opened_nets_held $open_names $flow_dir/6_1_ready_edit.odb $flow_dir/ready_route \
  $flow_dir/ready_route/held.odb $ready_route_rounds]
set elapsed [expr {[clock seconds] - $start}]
puts "ready_route: held route of [llength $open_names] nets, [dict get $result rounds] routes,\
  [dict get $result markers] markers, [dict get $result conflicts] held corners too close, $elapsed s"
if {[dict get $result markers] == 0 && [dict get $result conflicts] == 0 && $elapsed <= $ready_route_seconds} {
  file copy -force $flow_dir/ready_route/held.odb $flow_dir/6_2_ready_route.odb
  puts "ready_route: the held route stands"
  exit
}

# the whole block from its guides
puts "ready_route: the held route did not finish clean, the block is routed again"
exec openroad -no_init -threads [ord::thread_count] -exit flow/ready_route_block.tcl >@ stdout 2>@ stderr
