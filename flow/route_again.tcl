# detailed route of the whole block after a repair that added or moved cells
# The repair's database keeps its cells and every net's guides (those of the changed nets come
# from the incremental global route). Every wire is taken out and the block is routed as in the
# main route, with the same layers, rules and settings. A detailed route that keeps the standing
# wires and opens only the changed nets did not converge on this block (runs reroute_1,
# reroute_2 and route_6), so it is not used by the flow.
source flow/settings.tcl
source flow/reroute.tcl
read_db $flow_dir/5_3_repaired.odb
set block [ord::get_db_block]
file mkdir $flow_dir/reports

set no_guide 0
set removed 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [llength [$net getGuides]] == 0} {
    incr no_guide
    puts "route_again: [$net getName] has no route guide"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr removed
  }
}
if {$no_guide > 0} {
  error "route_again: $no_guide nets have no route guide"
}
puts "route_again: wires of $removed nets taken out"

set_routing_layers -signal $detail_route_bottom_layer-$top_signal_layer -clock $clock_layers
detailed_route -output_drc $flow_dir/reports/route_again_drc.rpt -verbose 1
set markers [drt::detailed_route_num_drvs]
if {$markers != 0} {
  error "route_again: $markers markers after the detailed route"
}
set unrouted [unrouted_nets]
if {[llength $unrouted] > 0} {
  error "route_again: [llength $unrouted] nets without a wire, such as [[lindex $unrouted 0] getName]"
}
puts "route_again: no marker, every net has a wire"
write_db $flow_dir/5_3_rerouted.odb
