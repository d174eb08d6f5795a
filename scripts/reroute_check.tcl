source flow/settings.tcl
source flow/reroute.tcl

proc setting {name default} {
  return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}

set database [setting REROUTE_DB $flow_dir/5_2_route.odb]
set net_count [setting REROUTE_NETS 8]
set time_limit [setting REROUTE_SECONDS 3000]
set work_dir [setting REROUTE_DIR $flow_dir/reroute]
if {![file exists $database]} {
  error "reroute_check: $database not found"
}
file mkdir $work_dir
read_db $database
set block [ord::get_db_block]

# the wires as stored
proc wire_data {wire} {
  set data {}
  for {set index 0} {$index < [$wire length]} {incr index} {
    lappend data [$wire getOpcode $index] [$wire getData $index]
  }
  return $data
}
proc rule_name {net} {
  set rule [$net getNonDefaultRule]
  return [expr {$rule eq "NULL" ? "" : [$rule getName]}]
}
set candidates {}
set wires_before {}
set rules_before {}
set guides_before 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  incr guides_before [llength [$net getGuides]]
  dict set rules_before [$net getName] [rule_name $net]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  dict set wires_before [$net getName] [wire_data $wire]
  set pins [llength [$net getITerms]]
  if {[$net getSigType] eq "SIGNAL" && $pins >= 2 && $pins <= 4 && [llength [$net getBTerms]] == 0} {
    lappend candidates [$net getName]
  }
}
if {[dict size $wires_before] == 0} {
  error "reroute_check: $database holds no routed net"
}

# nets to open, spread over the name order
set candidates [lsort $candidates]
set step [expr {[llength $candidates] / $net_count}]
if {$step < 1} {
  error "reroute_check: only [llength $candidates] nets to choose from"
}
set opened {}
for {set index 0} {$index < $net_count} {incr index} {
  set net [$block findNet [lindex $candidates [expr {$index * $step + $step / 2}]]]
  odb::dbWire_destroy [$net getWire]
  lappend opened $net
}
puts "reroute_check: $database, [dict size $wires_before] routed nets, $net_count opened:\
  [lmap net $opened {$net getName}]"

# route the opened nets
set start [clock seconds]
set markers [route_opened_nets $opened $work_dir/reroute_drc.rpt]
set elapsed [expr {[clock seconds] - $start}]

# results
set faults {}
if {$markers != 0} {
  lappend faults "$markers markers remain (see $work_dir/reroute_drc.rpt)"
}
if {$elapsed > $time_limit} {
  lappend faults "the route took $elapsed s, over the bound of $time_limit s"
}
set open_names {}
foreach net $opened {
  dict set open_names [$net getName] 1
  if {[$net getWire] eq "NULL"} {
    lappend faults "[$net getName] has no wire"
  }
}
set changed 0
set rules_changed 0
set guides_after 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  incr guides_after [llength [$net getGuides]]
  set name [$net getName]
  if {![dict exists $rules_before $name] || [dict get $rules_before $name] ne [rule_name $net]} {
    incr rules_changed
  }
  if {[dict exists $open_names $name] || ![dict exists $wires_before $name]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL" || [wire_data $wire] ne [dict get $wires_before $name]} {
    incr changed
    if {$changed <= 5} {
      puts "reroute_check: wire of standing net $name changed"
    }
  }
}
if {$changed > 0} {
  lappend faults "$changed standing nets have other wires"
}
if {$rules_changed > 0} {
  lappend faults "$rules_changed nets have another non-default rule after the route"
}
if {$guides_after != $guides_before} {
  lappend faults "$guides_after route guides after the route, $guides_before before"
}
puts "reroute_check: $markers markers, $elapsed s (bound $time_limit s), $changed standing nets changed,\
  $guides_after of $guides_before guides"
if {[info exists ::env(REROUTE_OUT)]} {
  write_db $::env(REROUTE_OUT)
}
if {[llength $faults] > 0} {
  error "reroute_check: failed: [join $faults {; }]"
}
puts "reroute_check: passed"
