set input_db $::env(RC_DB)
set spef [expr {[info exists ::env(RC_SPEF)] ? $::env(RC_SPEF) : ""}]
set output $::env(RC_OUT)
source flow/load.tcl
if {[info exists ::env(RC_FILE)]} {
  source $::env(RC_FILE)
}
set block [ord::get_db_block]
set ::clock_tree_built 1
set_propagated_clock [all_clocks]

# nets and their class
set nets {}
set guided 0
set channel [open $output.nets w]
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  lappend nets [$net getName]
  if {[llength [$net getGuides]]} {
    incr guided
  }
  puts $channel "[$net getName] [$net getSigType] [llength [$net getITerms]]"
}
close $channel
if {![llength $nets]} {
  error "rc_calibrate: $input_db has no signal nets"
}

# parasitics and constraints, in the order of the flow's stages
# The port budgets are counted from the clock arrival at the time the constraints are read, so
# the global route stage reads them on the placement estimate and the repair after routing on
# the extraction. estimate_parasitics -global_routing takes its routes from the guides stored
# in the database, so a database without guides is refused rather than estimated from nothing.
if {$spef eq ""} {
  if {$guided == 0} {
    error "rc_calibrate: $input_db holds no global route guides"
  }
  estimate_parasitics -placement
  read_constraints
  estimate_parasitics -global_routing -spef_file $output.spef
  set source "global route estimate"
} else {
  if {![file readable $spef]} {
    error "rc_calibrate: cannot read $spef"
  }
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
  read_constraints
  set source $spef
}
puts "rc_calibrate: $input_db, $guided of [llength $nets] nets with guides, parasitics from $source"

# worst slack by corner
set channel [open $output.summary w]
foreach corner {slow fast} {
  foreach delay {max min} {
    set ends [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
    if {![llength $ends]} {
      error "rc_calibrate: no $delay path at $corner"
    }
    set end [lindex $ends 0]
    puts $channel [format "%s %s %.2f %s" $corner $delay [expr {[$end slack] * 1e12}] [get_full_name [$end pin]]]
  }
}
close $channel
report_checks -path_delay min -scenes fast -format full_clock_expanded > $output.hold_path.rpt
report_checks -path_delay max -scenes slow -format full_clock_expanded > $output.setup_path.rpt

# endpoints within 100 ps of failing
foreach {corner delay} {fast min slow max} {
  set channel [open $output.$delay w]
  set count 0
  foreach end [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1000000 \
      -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max 100] {
    puts $channel [format "%s %.3f %.3f %.3f %.3f %.3f" [get_full_name [$end pin]] \
      [expr {[$end slack] * 1e12}] [expr {[$end data_arrival_time] * 1e12}] \
      [expr {[$end data_required_time] * 1e12}] [expr {[$end target_clk_delay] * 1e12}] \
      [expr {[$end clk_skew] * 1e12}]]
    incr count
  }
  close $channel
  if {$count == 0} {
    error "rc_calibrate: no $delay endpoint within 100 ps at $corner"
  }
  puts "rc_calibrate: $count $delay endpoints at $corner"
}

# register clock arrival, rising edge
set channel [open $output.clock w]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match SDFH* [$master getName]]} {
    continue
  }
  set vertex [lindex [[sta::get_port_pin_error pin [get_pins [$inst getName]/CLK]] vertices] 0]
  set found {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ (\S+) \S+ \S+ \^ \(clock prop\)} [$path tag] -> corner]} {
        dict set found $corner $side [expr {[$path arrival] * 1e12}]
      }
    }
    $paths finish
  }
  if {![dict exists $found fast min] || ![dict exists $found slow max]} {
    error "rc_calibrate: [$inst getName]/CLK has no propagated clock"
  }
  puts $channel [format "%s %.3f %.3f" [$inst getName]/CLK [dict get $found fast min] [dict get $found slow max]]
}
close $channel

# routed length by layer
if {$spef ne ""} {
  report_wire_length -net [get_nets *] -detailed_route -verbose -file $output.wires
}

# estimator coefficients
# The estimate is linear in the layer values. It is run again with one layer at 1 kohm and
# 1 fF a micron and the others at zero, which gives the length that it sees on that layer, and
# once with every via at 1 kohm alone, which gives its via count.
if {$spef eq "" && ![info exists ::env(RC_FILE)]} {
  set layers {M1 M2 M3 M4 M5 M6 M7 M8 M9}
  set vias {V1 V2 V3 V4 V5 V6 V7 V8}
  foreach probe [concat $layers via] {
    foreach layer $layers {
      set value [expr {$layer eq $probe ? 1 : 0}]
      set_layer_rc -layer $layer -resistance $value -capacitance $value
    }
    foreach via $vias {
      set_layer_rc -via $via -resistance [expr {$probe eq "via" ? 1 : 0}]
    }
    estimate_parasitics -global_routing -spef_file $output.$probe.spef
  }
}
