# hold repair in each mode, with RVT buffers
# The flow's constraints leave scan_en free, so that placement and the tree see the shift paths.
# Sign-off holds it at 0 in func and at 1 in shift, and so never times the paths through scan_en's
# own tree into the SE pins; timed with scan_en free they took hold buffers in route_4 that no
# mode needs. Hold is therefore repaired with scan_en at each mode's value.
# The kit's HB delay cells are barred with the other *xp* cells. The repair after the tree, where
# setup has room, may take them, since one gives the delay of several buffers. Later repairs don't:
# at the slow corner an HB4xp67 takes about 115 ps, and in a trial at global route two of them on
# rst_n's paths broke setup by 83 ps.
proc repair_hold_by_mode {margin {delay_cells 0}} {
  set fast_buffers [get_lib_cells {*_ASAP7_75t_L *_ASAP7_75t_SL}]
  set_dont_use $fast_buffers
  if {$delay_cells} {
    unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_R]
  }
  foreach {mode scan_enable} {func 0 shift 1 func 0} {
    set_case_analysis $scan_enable [get_ports scan_en]
    puts "hold repair in mode $mode"
    report_worst_slack -min
    repair_timing -hold -hold_margin $margin -allow_setup_violations
  }
  unset_case_analysis [get_ports scan_en]
  unset_dont_use $fast_buffers
  set_dont_use [get_lib_cells $::dont_use_cells]
}

# hold repair by threshold swaps, for a routed database
# A cell on the failing path, the launching flop included, takes the next slower threshold (SLVT
# to LVT, LVT to RVT) in its own outline, so no wire moves. A swap that breaks setup is taken back.
proc slower_master {master} {
  set next [dict create SL L L R]
  if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $master -> base tag] || ![dict exists $next $tag]} {
    return ""
  }
  return "${base}[dict get $next $tag]"
}
proc clock_cell {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}
proc repair_hold_by_swaps {} {
  set db [ord::get_db]
  set swapped 0
  foreach {mode scan_enable} {func 0 shift 1 func 0} {
    set_case_analysis $scan_enable [get_ports scan_en]
    for {set round 0} {$round < 50} {incr round} {
      set path_ends [find_timing_paths -path_delay min -group_path_count 1 -slack_max 0]
      if {![llength $path_ends]} {
        break
      }
      set endpoint [get_full_name [[lindex $path_ends 0] pin]]
      set mended 0
      foreach pin [lreverse [[[lindex $path_ends 0] path] pins]] {
        if {[catch {sta::sta_to_db_inst [$pin instance]} inst] || $inst eq "NULL" ||
            [[$inst getMaster] getType] ne "CORE" || [clock_cell $inst]} {
          continue
        }
        set master [[$inst getMaster] getName]
        set slower [slower_master $master]
        if {$slower eq "" || [string match ICG* $master]} {
          continue
        }
        $inst swapMaster [$db findMaster $slower]
        if {[sta::worst_slack_cmd max] < 0} {
          $inst swapMaster [$db findMaster $master]
          continue
        }
        incr swapped
        set mended 1
        puts "hold swap in mode $mode: [$inst getName] $master to $slower for $endpoint"
        break
      }
      if {!$mended} {
        puts "hold swap in mode $mode: no cell left to swap on the path to $endpoint"
        break
      }
    }
  }
  unset_case_analysis [get_ports scan_en]
  return $swapped
}

# hold by slower thresholds ahead of buffering
# Each cell on a failing hold path, flops and clock cells aside, takes the next slower threshold
# while its setup slack stays over setup_floor ps; buffers then mend what is left.
proc slow_hold_paths {setup_floor} {
  set db [ord::get_db]
  set swapped 0
  foreach {mode scan_enable} {func 0 shift 1} {
    set_case_analysis $scan_enable [get_ports scan_en]

    # pins and cells first, since a swap invalidates the timer's paths
    set failing {}
    foreach path_end [find_timing_paths -path_delay min -scenes fast -group_path_count 20000 -endpoint_path_count 1 -slack_max 0] {
      set cells {}
      foreach pin [[$path_end path] pins] {
        if {[catch {sta::sta_to_db_inst [$pin instance]} inst] || $inst eq "NULL" ||
            [[$inst getMaster] getType] ne "CORE" || [[$inst getMaster] isSequential] || [clock_cell $inst]} {
          continue
        }
        lappend cells [$pin instance]
      }
      lappend failing [$path_end pin] $cells
    }
    puts "slow_hold_paths: $mode, [expr {[llength $failing] / 2}] failing endpoints"

    foreach {endpoint cells} $failing {
      foreach cell $cells {
        set inst [sta::sta_to_db_inst $cell]
        set master [[$inst getMaster] getName]
        set slower [slower_master $master]
        if {$slower eq "" || [string match ICG* $master]} {
          continue
        }
        $inst swapMaster [$db findMaster $slower]
        set output [lindex [get_pins -of_objects $cell -filter "direction == output"] 0]
        if {[get_property $output slack_max] < $setup_floor} {
          $inst swapMaster [$db findMaster $master]
          continue
        }
        incr swapped
        if {[get_property $endpoint slack_min] >= 0} {
          break
        }
      }
    }
  }
  unset_case_analysis [get_ports scan_en]
  puts "slow_hold_paths: $swapped cells to slower thresholds"
  return $swapped
}
