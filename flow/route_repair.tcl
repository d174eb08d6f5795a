# parasitics of the routed wires
# extract_parasitics drops the router's patches from the database in memory, so the wires are
# extracted in a session of their own and this one reads the database untouched.
# The stage runs in up to two passes. The first repairs the main route's database. When it needs
# more than threshold swaps, the block is routed again in full (flow/route_again.tcl) and a
# second pass, which may only swap thresholds, repairs that route.
source flow/settings.tcl
if {![info exists ::env(ROUTE_REPAIR_PASS)]} {
  set ::env(ROUTE_REPAIR_PASS) 1
  set ::env(ROUTE_REPAIR_INPUT) 5_2_route
}
set route_pass $::env(ROUTE_REPAIR_PASS)
set input_db $::env(ROUTE_REPAIR_INPUT)
puts "route_repair: pass $route_pass on $input_db"
file delete -force $flow_dir/$input_db.spef
exec openroad -no_init -threads $::env(THREADS) -exit flow/route_extract.tcl >@ stdout 2>@ stderr

source flow/load.tcl
set block [ord::get_db_block]
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
file mkdir $flow_dir/reports
foreach corner {slow fast} {
  read_spef -corner $corner $flow_dir/$input_db.spef
}
read_constraints
puts "before repair"
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
report_check_types -max_slew -max_capacitance -max_fanout

# cells and connections before repair
proc connections {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set nets_before {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set nets_before [$net getName] [connections $net]
  }
}

# repair on extracted parasitics
# New nets have no extracted parasitics, so the resizer estimates them from placement. Setup is
# repaired by threshold swaps first, because any other change costs a second detailed route of the
# whole block (a route of the changed nets alone on the routed database did not converge, runs
# reroute_1, reroute_2 and route_6). The slew limit itself is the bar here: in route_5 a margin
# of 5% buffered a scan link that met its limit by 15.8 ps.
global_route -start_incremental

# slew by threshold swaps
# A pin over its slew limit first gets its net's driver on the next faster threshold in the same
# outline. In route_6 the only miss (328.9 ps against 320 ps on a net of 37 pins) took a buffer
# before this was done.
proc faster_master {master} {
  set next [dict create R L L SL]
  if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $master -> base tag] || ![dict exists $next $tag]} {
    return ""
  }
  return "${base}[dict get $next $tag]"
}
proc repair_slew_by_swaps {} {
  set db [ord::get_db]
  set swapped 0
  for {set round 0} {$round < 20 && [sta::max_slew_violation_count] > 0} {incr round} {
    utl::teeStringBegin
    report_check_types -max_slew -violators
    set text [utl::teeStringEnd]
    set mended 0
    foreach {all name} [regexp -all -line -inline {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $text] {
      set pin [get_pins -quiet $name]
      if {$pin eq ""} {
        continue
      }
      foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
        set inst [sta::sta_to_db_inst [$driver instance]]
        set master [[$inst getMaster] getName]
        set faster [faster_master $master]
        if {$faster eq "" || [string match ICG* $master] || [clock_cell $inst]} {
          continue
        }
        $inst swapMaster [$db findMaster $faster]
        puts "slew swap: [$inst getName] $master to $faster for $name"
        incr swapped
        set mended 1
      }
    }
    if {!$mended} {
      break
    }
  }
  return $swapped
}
source flow/repair_hold.tcl
puts "route_repair: [repair_slew_by_swaps] threshold swaps for slew"
repair_design -slew_margin 0
repair_timing -setup -setup_margin $timing_setup_margin -sequence vt_swap -skip_last_gasp
if {[sta::worst_slack_cmd max] < $timing_setup_margin * 1e-12} {
  repair_timing -setup -setup_margin $timing_setup_margin
}

# hold on the extracted wires
# No margin: this extraction read hold within 0.3 ps of sign-off's in route_2. Threshold swaps
# come first, and hold buffers only for what they leave.
puts "route_repair: [repair_hold_by_swaps] threshold swaps for hold"
repair_hold_by_mode 0

# threshold swaps only
# When the repair changed nothing but thresholds, its swaps are applied to the routed database in
# a session of their own and no net is routed again.
set swaps {}
set other_changes 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} {
    incr other_changes
    continue
  }
  lassign [dict get $cells_before $name] master location orient
  set new_master [[$inst getMaster] getName]
  if {$location ne [$inst getLocation] || $orient ne [$inst getOrient] ||
      [regsub {_ASAP7_75t_(L|SL|R)$} $master {}] ne [regsub {_ASAP7_75t_(L|SL|R)$} $new_master {}]} {
    incr other_changes
  } elseif {$new_master ne $master} {
    lappend swaps [list $name $master $new_master]
  }
}
if {[llength [$block getInsts]] != [dict size $cells_before]} {
  incr other_changes
}
foreach net [$block getNets] {
  if {![$net isSpecial] && (![dict exists $nets_before [$net getName]] ||
      [dict get $nets_before [$net getName]] ne [connections $net])} {
    incr other_changes
  }
}
if {$other_changes == 0} {
  set swap_file [open $flow_dir/reports/route_repair_swaps.txt w]
  foreach swap $swaps {
    puts $swap_file [join $swap " "]
  }
  close $swap_file
  puts "route_repair: [llength $swaps] threshold swaps and no other change"
  exec openroad -no_init -threads $::env(THREADS) -exit flow/route_swaps.tcl >@ stdout 2>@ stderr
  exit
}
if {$route_pass > 1} {
  error "route_repair: pass $route_pass needs $other_changes changes beyond threshold swaps after the full route"
}
puts "route_repair: $other_changes changes beyond threshold swaps, the block is routed again"

# hold margin for the new route
# The second route draws every wire anew and moves hold slack by a few ps, and the second pass
# may only swap thresholds, which a path of RVT cells no longer has. Hold is therefore repaired
# with a margin of route_again_hold_margin ps before the block is routed again.
set route_again_hold_margin 5
repair_hold_by_mode $route_again_hold_margin

# legalize only new and resized cells
set changed_cells {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne
      [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    lappend changed_cells $name
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# guides for the nets whose pins changed or moved
proc same_outline {master new_master} {
  return [expr {[regsub {_ASAP7_75t_(L|SL|R)$} $master {}] eq [regsub {_ASAP7_75t_(L|SL|R)$} $new_master {}]}]
}
set changed_nets 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  set moved 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![dict exists $cells_before [$inst getName]]} {
      set moved 1
      break
    }
    lassign [dict get $cells_before [$inst getName]] master location orient
    if {$location ne [$inst getLocation] || $orient ne [$inst getOrient] ||
        ![same_outline $master [[$inst getMaster] getName]]} {
      set moved 1
      break
    }
  }
  if {$moved || ![dict exists $nets_before $name] || [dict get $nets_before $name] ne [connections $net]} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr changed_nets
  }
}
puts "route_repair: [llength $changed_cells] cells new or changed, $changed_nets nets changed"
global_route -end_incremental -congestion_report_file $flow_dir/reports/congestion_route_repair.rpt
write_db $flow_dir/5_3_repaired.odb

# the whole block routed again, then the second pass
exec openroad -no_init -threads $::env(THREADS) -exit flow/route_again.tcl >@ stdout 2>@ stderr
set ::env(ROUTE_REPAIR_PASS) 2
set ::env(ROUTE_REPAIR_INPUT) 5_3_rerouted
exec openroad -no_init -threads $::env(THREADS) -exit flow/route_repair.tcl >@ stdout 2>@ stderr
if {![file exists $flow_dir/5_3_route_repair.odb]} {
  error "route_repair: the second pass wrote no database"
}
