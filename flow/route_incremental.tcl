# detailed route of the nets that the repair after routing opened
# The repair's database keeps every standing wire. The nets whose pins changed or moved have no
# wire and carry guides from the incremental global route. They are routed on that database with
# every standing net held as it stands (flow/route_held.tcl), and the result is written as
# 5_3_rerouted.odb. The stage fails on any router marker or on a net left without a wire.
source flow/settings.tcl
source flow/route_held.tcl
read_db $flow_dir/5_3_repaired.odb
file mkdir $flow_dir/reports

set opened [unrouted_nets [ord::get_db_block]]
if {[llength $opened] == 0} {
  error "route_incremental: the repair opened no net"
}
set start [clock seconds]
set output $flow_dir/5_3_rerouted.odb
file delete -force $output
set markers [route_opened_nets_held $opened $flow_dir/5_3_repaired.odb \
  $flow_dir/reports/route_incremental_drc.rpt $output]
puts "route_incremental: [llength $opened] nets routed, $markers markers, [expr {[clock seconds] - $start}] s"
if {$markers != 0} {
  file delete -force $output
  error "route_incremental: $markers markers after the detailed route"
}

# the written database
set result [odb::dbDatabase_create]
odb::read_db $result $output
set unrouted [unrouted_nets [[$result getChip] getBlock]]
if {[llength $unrouted] > 0} {
  file delete -force $output
  error "route_incremental: [llength $unrouted] nets without a wire, such as [[lindex $unrouted 0] getName]"
}
puts "route_incremental: no marker, every net has a wire"
