# route of the whole block from its guides after the AXI ready mend's edits, as the repair after
# routing does (flow/route_again.tcl)
source flow/settings.tcl
set output [expr {[info exists ::env(READY_ROUTE_OUT)] ? $::env(READY_ROUTE_OUT) : "$flow_dir/6_2_ready_route.odb"}]
source flow/reroute.tcl
read_db $flow_dir/6_1_ready_edit.odb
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
  error "ready_route: $no_guide nets have no route guide"
}
set_routing_layers -signal $detail_route_bottom_layer-$top_signal_layer -clock $clock_layers
detailed_route -output_drc $flow_dir/reports/ready_route_block_drc.rpt -verbose 1
set markers [drt::detailed_route_num_drvs]
if {$markers != 0} {
  error "ready_route: $markers markers after the whole route"
}
set unrouted [unrouted_nets]
if {[llength $unrouted] > 0} {
  error "ready_route: [llength $unrouted] nets without a wire"
}
puts "ready_route: whole route of $removed nets, no marker"
write_db $output
