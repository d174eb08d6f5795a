# detailed route of opened nets on a routed database, within a time bound
# Opens REROUTE_NETS signal nets of two to four pins, spread over the name order, together with
# every net of the database that has pins and no wire (the nets that a repair opened), routes
# them with the standing nets held (flow/route_held.tcl) and judges the database that the route
# writes: no router marker, no held corner left closer than corner spacing to a new wire, the
# time bound kept, every opened net with a wire, every standing wire, guide and non-default rule
# as in the input. Fails on any of these.
source flow/settings.tcl
source flow/route_held.tcl

proc setting {name default} {
  return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}

set database [setting REROUTE_DB $flow_dir/5_2_route.odb]
set net_count [setting REROUTE_NETS 8]
set time_limit [setting REROUTE_SECONDS 1200]
set work_dir [setting REROUTE_DIR $flow_dir/reroute]
set output [setting REROUTE_OUT $work_dir/rerouted.odb]
set rounds [setting REROUTE_ROUNDS 5]
if {![file exists $database]} {
  error "reroute_check: $database not found"
}
file mkdir $work_dir
set input [odb::dbDatabase_create]
odb::read_db $input $database
set block [[$input getChip] getBlock]

# the database as stored
proc rule_name {net} {
  set rule [$net getNonDefaultRule]
  return [expr {$rule eq "NULL" ? "" : [$rule getName]}]
}
proc net_state {block} {
  set wires {}
  set rules {}
  set guides {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    dict set rules $name [rule_name $net]
    dict set guides $name [llength [$net getGuides]]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      dict set wires $name [wire_data $wire]
    }
  }
  return [list $wires $rules $guides]
}
lassign [net_state $block] wires_before rules_before guides_before
if {[dict size $wires_before] == 0} {
  error "reroute_check: $database holds no routed net"
}

# nets to open: those without a wire, and net_count routed ones spread over the name order
set opened {}
set candidates {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    lappend opened $net
    continue
  }
  set pins [llength [$net getITerms]]
  if {[$net getSigType] eq "SIGNAL" && $pins <= 4 && [llength [$net getBTerms]] == 0} {
    lappend candidates [$net getName]
  }
}
set already_open [llength $opened]
if {$net_count > 0} {
  set candidates [lsort $candidates]
  set step [expr {[llength $candidates] / $net_count}]
  if {$step < 1} {
    error "reroute_check: only [llength $candidates] nets to choose from"
  }
  for {set index 0} {$index < $net_count} {incr index} {
    lappend opened [$block findNet [lindex $candidates [expr {$index * $step + $step / 2}]]]
  }
}
if {[llength $opened] == 0} {
  error "reroute_check: no net to route"
}
set open_names [lmap net $opened {$net getName}]
puts "reroute_check: $database, [dict size $wires_before] routed nets, $already_open without a wire,\
  $net_count opened: [lrange $open_names $already_open end]"

# route the opened nets, with the input's copy freed for the router's sessions
odb::dbDatabase_destroy $input
set start [clock seconds]
set result [route_opened_nets_held $open_names $database $work_dir $output $rounds]
set elapsed [expr {[clock seconds] - $start}]
set markers [dict get $result markers]

# the written database against the input
set faults {}
if {$markers != 0} {
  lappend faults "$markers markers remain (see $work_dir/route_held_drc_*.rpt)"
}
if {[dict get $result conflicts] != 0} {
  lappend faults "[dict get $result conflicts] held corners stay closer than corner spacing to new wires"
}
if {$elapsed > $time_limit} {
  lappend faults "the route took $elapsed s, over the bound of $time_limit s"
}
set written [odb::dbDatabase_create]
odb::read_db $written $output
lassign [net_state [[$written getChip] getBlock]] wires_after rules_after guides_after
foreach name $open_names {
  if {![dict exists $wires_after $name]} {
    lappend faults "$name has no wire"
  }
}
set changed 0
foreach name [dict keys $wires_before] {
  if {[lsearch -exact $open_names $name] >= 0} {
    continue
  }
  if {![dict exists $wires_after $name] || [dict get $wires_after $name] ne [dict get $wires_before $name]} {
    incr changed
    if {$changed <= 5} {
      puts "reroute_check: wire of standing net $name changed"
    }
  }
}
if {$changed > 0} {
  lappend faults "$changed standing nets have other wires"
}
if {$rules_after ne $rules_before} {
  lappend faults "non-default rules differ after the route"
}
if {$guides_after ne $guides_before} {
  lappend faults "route guides differ after the route"
}
puts "reroute_check: [llength $opened] nets routed in [dict get $result rounds] routes with\
  [dict get $result squares] squares on held corners, $markers markers, $elapsed s (bound $time_limit s),\
  $changed standing nets changed"
if {[llength $faults] > 0} {
  error "reroute_check: failed: [join $faults {; }]"
}
puts "reroute_check: passed"
