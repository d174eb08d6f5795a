# threshold swaps in place on a routed database
# A threshold's twin has the same outline and pin shapes, so a plain swap of masters keeps every
# wire. The resizer's own swaps, with the incremental global route open, took up the wires of the
# nets on the swapped cells (run eco_1), so its choice is applied by a session of its own.
proc apply_swaps {swap_file stage} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set wired_before 0
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
      incr wired_before
    }
  }
  set swaps [split [string trim [read [open $swap_file]]] "\n"]
  foreach swap $swaps {
    # instance names keep their escapes, so the line is split on white space, not read as a list
    lassign [regexp -all -inline {\S+} $swap] name master new_master
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} {
      error "$stage: $name is not a $master in the routed database"
    }
    if {![$inst swapMaster [$db findMaster $new_master]]} {
      error "$stage: $name cannot take $new_master"
    }
  }
  set wired_after 0
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
      incr wired_after
    }
  }
  puts "$stage: [llength $swaps] threshold swaps, $wired_after of $wired_before routed nets keep their wires"
  if {$wired_after != $wired_before} {
    error "$stage: routed wires were lost"
  }
}
