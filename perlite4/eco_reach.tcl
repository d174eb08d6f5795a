set input_db [expr {[info exists ::env(REACH_DB)] ? $::env(REACH_DB) : "6_final"}]
set mode [expr {[info exists ::env(REACH_MODE)] ? $::env(REACH_MODE) : ""}]
set mode_sdc [dict create func eco/perlite_func.sdc shift constraints/perlite_shift.sdc]
if {![dict exists $mode_sdc $mode]} {
  error "eco_reach: REACH_MODE is '$mode', not func or shift"
}
source flow/load.tcl
set block [ord::get_db_block]

# the routed wires' parasitics, read for each corner
set spef $flow_dir/$input_db.spef
if {![file exists $spef]} {
  error "eco_reach: no parasitics at $spef"
}
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}

# every driver with a load is annotated
# Drivers that load nothing (the clock tree's dummy loads, the unread AXI inputs, spare SRAM
# read bits) have no wire, so the extraction leaves them out.
proc has_load {net} {
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 1
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      return 1
    }
  }
  return 0
}
utl::teeStringBegin
report_parasitic_annotation -report_unannotated
set annotation [utl::teeStringEnd]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated_count]} {
  error "eco_reach: no annotation count in the parasitics report"
}
set unannotated [lrange [split [string trim $annotation] "\n"] 1 end]
set unannotated [lsearch -all -inline -not -glob $unannotated "Found *"]
if {[llength $unannotated] != $unannotated_count} {
  error "eco_reach: $unannotated_count unannotated drivers counted, [llength $unannotated] listed"
}
foreach name $unannotated {
  set name [string trim $name]
  set bterm [$block findBTerm $name]
  set iterm [$block findITerm $name]
  if {$bterm ne "NULL"} {
    set net [$bterm getNet]
  } elseif {$iterm ne "NULL"} {
    set net [$iterm getNet]
  } else {
    error "eco_reach: unannotated driver $name is not in the database"
  }
  if {[has_load $net]} {
    error "eco_reach: $name drives a load and has no parasitics in $spef"
  }
}
puts "eco_reach: parasitics from $spef, $unannotated_count drivers without a load left out"

# the ECO's constraints
# They are read over the flow's constraints, as the eco stage does. Any warning stops the run.
set ::clock_tree_built 1
utl::teeStringBegin
read_sdc [dict get $mode_sdc $mode]
set sdc_messages [utl::teeStringEnd]
if {[regexp {\[WARNING STA-\d+\][^\n]*} $sdc_messages warning]} {
  error "eco_reach: $warning"
}
set_propagated_clock [all_clocks]
set clk_period [get_property [get_clocks clk] period]
if {$mode eq "func" && $clk_period != 1000} {
  error "eco_reach: clk is timed at $clk_period ps in mode func, not at the ECO's 1,000 ps"
}
puts "eco_reach: mode $mode from [dict get $mode_sdc $mode], clk at $clk_period ps, [get_property [get_clocks aclk] period] ps for aclk"

# classes of path
# A path from a port takes the class of that port, one into an output port the class of the
# output, and one between registers (macros among them) is a crossing when its two clocks differ.
set classes {register reset key result axi crossing scan}
set port_classes {rst_n reset s_axi_aresetn reset key_* key res_* result s_axi_* axi scan_* scan}
proc port_class {name} {
  foreach {pattern class} $::port_classes {
    if {[string match $pattern $name]} {
      return $class
    }
  }
  return ""
}
proc path_class {path_end} {
  set start [get_property $path_end startpoint]
  set end [get_property $path_end endpoint]
  set launch [get_property $path_end startpoint_clock]
  set capture [get_property $path_end endpoint_clock]
  if {[$start is_top_level_port]} {
    set class [port_class [get_full_name $start]]
  } elseif {[$end is_top_level_port]} {
    set class [port_class [get_full_name $end]]
  } elseif {$launch eq "NULL" || $capture eq "NULL"} {
    set class ""
  } elseif {[get_name $launch] eq [get_name $capture]} {
    set class register
  } else {
    set class crossing
  }
  if {$class eq ""} {
    error "eco_reach: no class for the path from [get_full_name $start] to [get_full_name $end]"
  }
  return $class
}

# start points of each query
# Each input port starts the paths of its class. Register paths are searched once for each
# launching clock, so that every endpoint keeps its worst path of every class.
set clock_ports {clk s_axi_aclk}
set starts {}
foreach port [get_ports * -filter "direction == input"] {
  set name [get_full_name $port]
  if {$name in $clock_ports} {
    continue
  }
  set class [port_class $name]
  if {$class eq ""} {
    error "eco_reach: input $name has no class"
  }
  dict lappend starts "port $class" $port
}
foreach clock {clk aclk} {
  dict set starts "registers $clock" [all_registers -clock $clock -clock_pins]
}
foreach port [get_ports * -filter "direction == output"] {
  if {[port_class [get_full_name $port]] eq ""} {
    error "eco_reach: output [get_full_name $port] has no class"
  }
}

# worst slack and failing endpoints of each class
proc tally {class path_end} {
  global worst worst_path failing
  set slack [get_property $path_end slack]
  set endpoint [get_full_name [get_property $path_end endpoint]]
  if {$worst($class) eq "" || $slack < $worst($class)} {
    set worst($class) $slack
    set worst_path($class) "[get_full_name [get_property $path_end startpoint]] to $endpoint"
  }
  if {$slack < 0} {
    lappend failing($class) $endpoint
  }
}
puts [format "eco_reach: %-5s %-5s %-5s %-8s %9s %6s  %s" mode check corner class "worst ps" failing "worst path"]
set failed 0
foreach check {max min} {
  set check_name [dict get {max setup min hold} $check]
  foreach corner {slow fast} {
    foreach class $classes {
      set worst($class) ""
      set failing($class) {}
      set worst_path($class) ""
    }
    set reached {}
    foreach query [dict keys $starts] {
      set path_ends [find_timing_paths -path_delay $check -scenes $corner -from [dict get $starts $query] \
        -group_path_count 1000000 -endpoint_path_count 1]
      foreach path_end $path_ends {
        set class [path_class $path_end]
        if {[lindex $query 0] eq "port" && $class ne [lindex $query 1]} {
          error "eco_reach: a path from the $query inputs is classed $class"
        }
        dict set reached [get_full_name [get_property $path_end endpoint]] 1
        tally $class $path_end
      }
    }

    # each endpoint's worst path, classed too
    # The searches from each start find the other classes' paths into an endpoint. With their
    # filters the timer can merge clock reconvergence credit otherwise (6.1 ps on a shift path of
    # 7_eco), so the unfiltered worst path of every endpoint is classed and counted as well.
    set path_ends [find_timing_paths -path_delay $check -scenes $corner -group_path_count 1000000 -endpoint_path_count 1]
    set endpoints 0
    foreach path_end $path_ends {
      set class [path_class $path_end]
      set endpoint [get_full_name [get_property $path_end endpoint]]
      if {![dict exists $reached $endpoint]} {
        error "eco_reach: no search from a class's starts reached $endpoint"
      }
      tally $class $path_end
      incr endpoints
    }

    foreach class $classes {
      set count [llength [lsort -unique $failing($class)]]
      if {$worst($class) eq ""} {
        puts [format "eco_reach: %-5s %-5s %-5s %-8s %9s %6d" $mode $check_name $corner $class "no path" 0]
        continue
      }
      puts [format "eco_reach: %-5s %-5s %-5s %-8s %+9.2f %6d  %s" $mode $check_name $corner $class $worst($class) \
        $count $worst_path($class)]
      if {$count > 0} {
        incr failed
      }
    }
    puts "eco_reach: $mode $check_name $corner, $endpoints endpoints timed"
  }
}

# The misses are what the ECO round must mend, so they are listed, not judged here.
if {$failed > 0} {
  puts "eco_reach: mode $mode, $failed class checks miss"
} else {
  puts "eco_reach: mode $mode, every class meets setup and hold at both corners"
}
