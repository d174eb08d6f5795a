# detailed route of opened nets on a routed block
# detailed_route routes every net that has a route guide, and the guides of global routing stay
# in the database for every net, so on a routed block it routes the whole design again (run
# reroute_1). The guides of the nets that stand are therefore taken out while the router runs and
# put back after it, so that only the opened nets are routed and a later incremental global route
# still finds every guide.
proc route_opened_nets {opened drc_report} {
  set block [ord::get_db_block]
  set open_names {}
  foreach net $opened {
    if {[llength [$net getGuides]] == 0} {
      error "route_opened_nets: [$net getName] has no route guide"
    }
    dict set open_names [$net getName] 1
  }

  # guides of the standing nets
  set kept {}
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
  }

  set_routing_layers -signal $::detail_route_bottom_layer-$::top_signal_layer -clock $::clock_layers
  set failed [catch {detailed_route -output_drc $drc_report -verbose 1} message options]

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
