# detailed route of opened nets on a routed block
# The clock tree's non-default rules of the standing nets are taken off while the router runs.
# The router reads a stored clock wire near its pins, which the main route drew at the default
# rule, at the rule's double spacing, and finds M1 and M2 spacing markers on untouched nets that
# it never clears (run reroute_2). Opened nets keep their rules. Every net keeps its guides, so
# the router's first pass visits the whole block (runs reroute_1 and route_6).
proc route_opened_nets {opened drc_report args} {
  set block [ord::get_db_block]
  set open_names {}
  foreach net $opened {
    if {[llength [$net getGuides]] == 0} {
      error "route_opened_nets: [$net getName] has no route guide"
    }
    dict set open_names [$net getName] 1
  }

  # rules of the standing nets
  # Their guides stay: in route_6 a route with the standing nets' guides taken out ripped up 82
  # standing nets near its markers and, having no guide for them, left them without a wire while
  # it reported no marker.
  set rules {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $open_names [$net getName]]} {
      continue
    }
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL"} {
      lappend rules $net $rule
      $net setNonDefaultRule NULL
    }
  }

  set_routing_layers -signal $::detail_route_bottom_layer-$::top_signal_layer -clock $::clock_layers
  set failed [catch {detailed_route -output_drc $drc_report -verbose 1 {*}$args} message options]

  foreach {net rule} $rules {
    $net setNonDefaultRule $rule
  }
  if {$failed} {
    return -options $options $message
  }
  return [drt::detailed_route_num_drvs]
}

# nets that connect two or more pins and hold no wire
proc unrouted_nets {} {
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL"} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
      lappend found $net
    }
  }
  return $found
}
