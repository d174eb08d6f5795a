# route of the nets that the counter clear opened
# First with every standing net held (flow/route_held.tcl), once and within clear_route_seconds.
# Where markers or held corners remain, the whole block is routed again from its guides, as
# the repair after routing does.
source flow/settings.tcl
source flow/route_held.tcl
set clear_route_seconds 1800
set clear_route_rounds 2
file mkdir $flow_dir/clear_route

set in [open $flow_dir/reports/clear_opened_nets.txt]
set open_names [split [string trim [read $in]] "\n"]
close $in
set start [clock seconds]
set result [route_opened_nets_held $open_names $flow_dir/6_1_clear_edit.odb $flow_dir/clear_route \
  $flow_dir/clear_route/held.odb $clear_route_rounds]
set elapsed [expr {[clock seconds] - $start}]
puts "clear_route: held route of [llength $open_names] nets, [dict get $result rounds] routes,\
  [dict get $result markers] markers, [dict get $result conflicts] held corners too close, $elapsed s"
if {[dict get $result markers] == 0 && [dict get $result conflicts] == 0 && $elapsed <= $clear_route_seconds} {
  file copy -force $flow_dir/clear_route/held.odb $flow_dir/6_2_clear_route.odb
  puts "clear_route: the held route stands"
  exit
}

# the whole block from its guides
puts "clear_route: the held route did not finish clean, the block is routed again"
source flow/reroute.tcl
read_db $flow_dir/6_1_clear_edit.odb
set block [ord::get_db_block]
set no_guide 0
set removed 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [llength [$net getGuides]] == 0} {
    incr no_guide
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr removed
  }
}
if {$no_guide > 0} {
  error "clear_route: $no_guide nets have no route guide"
}
set_routing_layers -signal $detail_route_bottom_layer-$top_signal_layer -clock $clock_layers
detailed_route -output_drc $flow_dir/reports/clear_route_drc.rpt -verbose 1
set markers [drt::detailed_route_num_drvs]
if {$markers != 0} {
  error "clear_route: $markers markers after the whole route"
}
set unrouted [unrouted_nets]
if {[llength $unrouted] > 0} {
  error "clear_route: [llength $unrouted] nets without a wire"
}
puts "clear_route: whole route of $removed nets, no marker"
write_db $flow_dir/6_2_clear_route.odb
