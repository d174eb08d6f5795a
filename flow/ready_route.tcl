# route of the nets that the AXI ready mend opened
# First with every standing net held (flow/route_held.tcl), one route a round. A held net whose
# corner a new wire meets closer than the corner spacing is opened too and routed again with the
# others in the next round, for at most ready_route_rounds rounds and within ready_route_seconds.
# Squares on the flagged corners, which the counter clear's route used, left a router marker in
# their third round on release 1.0's base, where opening the flagged nets ended clean with 20
# nets in five rounds (run ready_1). Where markers or flagged corners remain, the whole block is
# routed again from its guides, as the repair after routing does.
# On revision 1.1's base, where this stage runs, the rounds did not settle in eight (9, 6, 2, 1, 3,
# 7, 6 and 18 held nets flagged, 22 minutes, run ready_2), so ready_route_rounds is 0 and the stage
# routes the whole block at once; a base on which the held route settles can set it above 0.
source flow/settings.tcl
source flow/route_held.tcl
set ready_route_seconds 1800
set ready_route_rounds 0
set work_dir $flow_dir/ready_route
file mkdir $work_dir

set in [open $flow_dir/reports/ready_opened_nets.txt]
set open_names [split [string trim [read $in]] "\n"]
close $in
set edit_nets [llength $open_names]
set start [clock seconds]
set clean 0
for {set round 1} {$round <= $ready_route_rounds} {incr round} {
  set result [route_opened_nets_held $open_names $flow_dir/6_1_ready_edit.odb $work_dir $work_dir/held.odb 1]
  set in [open $work_dir/route_held_result.txt]
  set found [read $in]
  close $in
  set flagged [dict keys [dict get $found conflicts]]
  set markers [dict get $result markers]
  set elapsed [expr {[clock seconds] - $start}]
  puts "ready_route: round $round, [llength $open_names] nets, $markers markers, [llength $flagged] held nets\
    flagged, $elapsed s"
  if {$markers != 0 || $elapsed > $ready_route_seconds} {
    break
  }
  if {[llength $flagged] == 0} {
    set clean 1
    break
  }
  foreach name $flagged {
    if {$name in $open_names} {
      error "ready_route: $name was routed in this round and is flagged as held"
    }
    puts "ready_route:   opened for the next round: $name"
    lappend open_names $name
  }
}
if {$clean} {
  file copy -force $work_dir/held.odb $flow_dir/6_2_ready_route.odb
  set out [open $flow_dir/reports/ready_routed_nets.txt w]
  puts $out [join $open_names "\n"]
  close $out
  puts "ready_route: the held route stands: $edit_nets nets of the edit and\
    [expr {[llength $open_names] - $edit_nets}] held nets opened, no marker, no held corner too close"
  exit
}

# the whole block from its guides
if {$ready_route_rounds == 0} {
  puts "ready_route: no held round (ready_route_rounds 0), the block is routed again"
} else {
  puts "ready_route: the held route did not finish clean, the block is routed again"
}
exec openroad -no_init -threads [ord::thread_count] -exit flow/ready_route_block.tcl >@ stdout 2>@ stderr
