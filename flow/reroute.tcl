# detailed route of opened nets on a routed block
# detailed_route routes every net that has a route guide, and the guides of global routing stay
# in the database for every net, so on a routed block it routes the whole design again (run
# reroute_1). The guides of the nets that stand are therefore taken out while the router runs and
# put back after it, so that only the opened nets are routed and a later incremental global route
# still finds every guide.
# The clock tree's non-default rules of the standing nets are taken off for the same time. The
# router reads a stored clock wire near its pins, which the main route drew at the default rule,
# at the rule's double spacing, and finds M1 and M2 spacing markers on untouched nets that it
# never clears (run reroute_2). Opened nets keep their rules.
proc route_opened_nets {opened drc_report} {
  set block [ord::get_db_block]
  set open_names {}
  foreach net $opened {
    if {[llength [$net getGuides]] == 0} {
      error "route_opened_nets: [$net getName] has no route guide"
    }
    dict set open_names [$net getName] 1
  }

  # guides and rules of the standing nets
  set kept {}
  set rules {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $open_names [$net getName]]} {
      continue
    }
    set guides {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
        [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
    }
    if {[llength $guides] > 0} {
      lappend kept $net $guides
      $net clearGuides
    }
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL"} {
      lappend rules $net $rule
      $net setNonDefaultRule NULL
    }
  }

  set_routing_layers -signal $::detail_route_bottom_layer-$::top_signal_layer -clock $::clock_layers
  set failed [catch {detailed_route -output_drc $drc_report -verbose 1} message options]

  foreach {net rule} $rules {
    $net setNonDefaultRule $rule
  }
  foreach {net guides} $kept {
    foreach guide $guides {
      lassign $guide layer via_layer x_min y_min x_max y_max congested jumper to_term
      set restored [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x_min $y_min $x_max $y_max] $congested]
      $restored setIsJumper $jumper
      $restored setIsConnectedToTerm $to_term
    }
  }
  if {$failed} {
    return -options $options $message
  }
  return [drt::detailed_route_num_drvs]
}
