# port registers' clock arrival, trimmed by threshold swaps of their clock drivers
# Every register on a port path must be clocked within 5% of the period of the clk registers'
# mean arrival, at every corner, and the ECO's period of 1,000 ps gives the tighter bar, 50 ps,
# which the base's tree must meet too because the ECO leaves it as it is. In route_6 the scan
# restitch had put a chain's first register, whose scan input comes from a port, on the latest
# leaf of the tree, 52.4 ps after the mean at the slow corner. A register more than
# port_skew_target ps from the mean here gets its clock driver on the next faster threshold when
# it is late, or the next slower one when it is early. A threshold's twin keeps the outline and
# the pins, so every wire stands and the extraction of the routed wires stays valid. The stage
# fails when a register stays over the target or when setup or hold at 1,040 ps misses after
# the swaps.
source flow/settings.tcl
set ::env(ROUTE_REPAIR_INPUT) 5_3_route_repair
file delete -force $flow_dir/5_3_route_repair.spef
exec openroad -no_init -threads $::env(THREADS) -exit flow/route_extract.tcl >@ stdout 2>@ stderr

set input_db 5_3_route_repair
source flow/load.tcl
source flow/clock_arrival.tcl
source flow/swap_masters.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $flow_dir/5_3_route_repair.spef
}
read_constraints
set_case_analysis 0 [get_ports scan_en]
# the arrivals are read from the timing graph, which a slack query brings up to date
sta::worst_slack_cmd max

set port_skew_target 45.0
set corners {slow fast}

# registers on port paths, clocked by clk
# Found through the combinational logic from the data inputs and back from the outputs; the clocks,
# scan_en and the two resets are left out, and a macro ends a search.
proc clock_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return $iterm
    }
  }
  return "NULL"
}
proc register {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && [$master isSequential]}]
}
# a clock gate is sequential too, but it drives a clock net and is no register
proc clock_gate {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}
set registers {}
set seen {}
set queue {}
foreach bterm [$block getBTerms] {
  if {[$bterm getName] in {clk s_axi_aclk scan_en rst_n s_axi_aresetn} || [$bterm getNet] eq "NULL"} {
    continue
  }
  lappend queue [list [$bterm getNet] [$bterm getIoType]]
}
while {[llength $queue] > 0} {
  set queue [lassign $queue item]
  lassign $item net direction
  if {[dict exists $seen [$net getId],$direction]} {
    continue
  }
  dict set seen [$net getId],$direction 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {$direction eq "INPUT" && ![$iterm isInputSignal]} {
      continue
    }
    if {$direction eq "OUTPUT" && ![$iterm isOutputSignal]} {
      continue
    }
    if {[register $inst]} {
      if {![clock_gate $inst]} {
        dict set registers [$inst getName] $inst
      }
      continue
    }
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    foreach next [$inst getITerms] {
      set next_net [$next getNet]
      if {$next_net eq "NULL" || [$next_net isSpecial] || [$next_net getSigType] eq "CLOCK"} {
        continue
      }
      if {($direction eq "INPUT" && [$next isOutputSignal]) || ($direction eq "OUTPUT" && [$next isInputSignal])} {
        lappend queue [list $next_net $direction]
      }
    }
  }
}
puts "clock_trim: [dict size $registers] registers on port paths"
set port_registers {}
dict for {name inst} $registers {
  set iterm [clock_iterm $inst]
  if {$iterm eq "NULL"} {
    continue
  }
  set clock_pin "$name/[[$iterm getMTerm] getName]"
  set times [arrival [get_pins $clock_pin]]
  if {![dict exists $times slow clock]} {
    error "clock_trim: no clock arrival at $clock_pin"
  }
  if {[dict get $times slow clock] ne "clk"} {
    continue
  }
  lappend port_registers [list $inst $clock_pin]
}
puts "clock_trim: [llength $port_registers] port registers on clk"
if {[llength $port_registers] == 0} {
  error "clock_trim: no port register found"
}

# registers over the target: {inst clock_pin corner offset}
proc outliers {} {
  sta::worst_slack_cmd max
  set found {}
  set worst 0.0
  foreach corner $::corners {
    set mean($corner) [expr {[mean_clock_arrival clk $corner] * 1.0}]
  }
  foreach entry $::port_registers {
    lassign $entry inst clock_pin
    set times [arrival [get_pins $clock_pin]]
    foreach corner $::corners {
      set time [expr {([dict get $times $corner min] + [dict get $times $corner max]) / 2}]
      set offset [expr {$time - $mean($corner)}]
      if {abs($offset) > abs($worst)} {
        set worst $offset
        set ::worst_pin "$clock_pin at $corner"
      }
      if {abs($offset) > $::port_skew_target} {
        lappend found [list $inst $clock_pin $corner $offset]
      }
    }
  }
  set ::worst_offset $worst
  return $found
}

proc faster_master {master} {
  set next [dict create R L L SL]
  if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $master -> base tag] || ![dict exists $next $tag]} {
    return ""
  }
  return "${base}[dict get $next $tag]"
}
proc slower_master {master} {
  set next [dict create SL L L R]
  if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $master -> base tag] || ![dict exists $next $tag]} {
    return ""
  }
  return "${base}[dict get $next $tag]"
}

puts "clock_trim: clk mean arrival [format %.1f [mean_clock_arrival clk slow]] ps slow,\
  [format %.1f [mean_clock_arrival clk fast]] ps fast"
set found [outliers]
puts [format "clock_trim: before, worst port register %+.1f ps from the mean (%s), %d over %.0f ps" \
  $worst_offset $worst_pin [llength $found] $port_skew_target]
set swaps {}
for {set round 0} {$round < 6 && [llength $found] > 0} {incr round} {
  set swapped {}
  set handled {}
  foreach item $found {
    lassign $item inst clock_pin corner offset
    set driver [lindex [get_pins -of_objects [get_nets -of_objects [get_pins $clock_pin]] -filter "direction == output"] 0]
    set driver_inst [sta::sta_to_db_inst [$driver instance]]
    if {[dict exists $handled [$driver_inst getName]]} {
      continue
    }
    dict set handled [$driver_inst getName] 1

    # a leaf with no threshold left passes the swap to the branch buffer above it, which moves
    # its other leaves too; a leaf that this takes past the target is trimmed in the next round
    set master [[$driver_inst getMaster] getName]
    set new_master [expr {$offset > 0 ? [faster_master $master] : [slower_master $master]}]
    if {$new_master eq ""} {
      set above [[[$driver_inst findITerm A] getNet] getFirstOutput]
      if {$above eq "NULL" || ![string match clkbuf_*_clk_regs [[$above getInst] getName]]} {
        error "clock_trim: $clock_pin is [format %+.1f $offset] ps from the mean at $corner and its leaf $master has no threshold left"
      }
      set driver_inst [$above getInst]
      if {[dict exists $swapped [$driver_inst getName]]} {
        continue
      }
      set master [[$driver_inst getMaster] getName]
      set new_master [expr {$offset > 0 ? [faster_master $master] : [slower_master $master]}]
      if {$new_master eq ""} {
        error "clock_trim: $clock_pin is [format %+.1f $offset] ps from the mean at $corner and neither its leaf nor the buffer above has a threshold left"
      }
    }
    if {![string match BUF* $master]} {
      error "clock_trim: $clock_pin is driven through $master, which is no clock buffer"
    }
    if {[dict exists $swapped [$driver_inst getName]]} {
      continue
    }
    $driver_inst swapMaster [$db findMaster $new_master]
    dict set swapped [$driver_inst getName] 1
    lappend swaps [list [$driver_inst getName] $master $new_master]
    puts [format "clock_trim: %s %s to %s for %s, %+.1f ps at %s" [$driver_inst getName] $master $new_master \
      $clock_pin $offset $corner]
  }
  set found [outliers]
}
puts [format "clock_trim: after, worst port register %+.1f ps from the mean (%s), %d over %.0f ps" \
  $worst_offset $worst_pin [llength $found] $port_skew_target]
if {[llength $found] > 0} {
  error "clock_trim: [llength $found] port registers stay over $port_skew_target ps"
}

# slack after the swaps, in each mode
set failed {}
foreach {mode scan_enable} {func 0 shift 1} {
  set_case_analysis $scan_enable [get_ports scan_en]
  set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
  set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
  puts [format "clock_trim: mode %s, setup %+.2f ps, hold %+.2f ps" $mode $setup $hold]
  if {$setup < 0 || $hold < 0} {
    lappend failed $mode
  }
}
if {[llength $failed] > 0} {
  report_checks -path_delay min_max -format end
  error "clock_trim: slack misses after the swaps in mode $failed"
}

# the swaps on the routed database, which keeps every wire
set swap_file $flow_dir/reports/clock_trim_swaps.txt
set report [open $swap_file w]
foreach swap $swaps {
  puts $report [join $swap " "]
}
close $report
if {[llength $swaps] > 0} {
  set trimmed [lmap swap $swaps {lindex $swap 0}]
  # back to the masters as read, so that apply_swaps finds each cell as the list says
  foreach swap $swaps {
    lassign $swap name master new_master
    [$block findInst $name] swapMaster [$db findMaster $master]
  }
  apply_swaps $swap_file clock_trim
}
write_db $flow_dir/5_4_clock_trim.odb
