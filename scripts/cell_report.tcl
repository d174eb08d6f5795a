source flow/settings.tcl
set input_db [expr {[info exists ::env(CELL_DB)] ? $::env(CELL_DB) : "6_final"}]
set final_db $flow_dir/$input_db.odb
if {![file exists $final_db]} {
  error "cell report: $final_db is missing"
}
source flow/load.tcl
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set failures {}
proc fail {message} {
  lappend ::failures $message
  puts "FAIL $message"
}

# cells by kind and threshold
# taps and fill serve the rows, not the logic, and are counted apart
set counts {}
set areas {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($micron * $micron)}]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    set kind tap
  } elseif {[$master getType] eq "CORE_SPACER"} {
    set kind fill
  } elseif {[regexp {_ASAP7_75t_(L|SL|R)$} [$master getName] -> tag]} {
    set kind $tag
  } else {
    fail "[$inst getName] is a [$master getName] of no known threshold"
    continue
  }
  dict incr counts $kind
  dict set areas $kind [expr {[dict exists $areas $kind] ? [dict get $areas $kind] + $area : $area}]
}
foreach kind {L SL R tap fill macro} {
  if {![dict exists $counts $kind]} {
    dict set counts $kind 0
    dict set areas $kind 0.0
  }
}
set logic [expr {[dict get $counts L] + [dict get $counts SL] + [dict get $counts R]}]
if {$logic == 0} {
  error "cell report: $final_db holds no standard cells"
}
set slvt_share [expr {100.0 * [dict get $counts SL] / $logic}]
puts [format "cells: %d (LVT %d, SLVT %d, RVT %d), taps %d, fill %d, macros %d" $logic \
  [dict get $counts L] [dict get $counts SL] [dict get $counts R] [dict get $counts tap] \
  [dict get $counts fill] [dict get $counts macro]]
puts [format "SLVT share: %.1f%% of cells" $slvt_share]

# utilization over the L
# the L's area is the floorplan's figure, and cells, taps and macros are counted; fill is not
set property [odb::dbDoubleProperty_find $block floorplan_l_area]
if {$property eq "NULL"} {
  error "cell report: the database has no floorplan_l_area"
}
set l_area [$property getValue]
set used [expr {[dict get $areas L] + [dict get $areas SL] + [dict get $areas R] + [dict get $areas tap] + [dict get $areas macro]}]
set cell_area [expr {[dict get $areas L] + [dict get $areas SL] + [dict get $areas R]}]
puts [format "utilization over the L: %.1f%% (cells %.0f um2, taps %.0f um2, macros %.0f um2, L %.0f um2)" \
  [expr {100.0 * $used / $l_area}] $cell_area [dict get $areas tap] [dict get $areas macro] $l_area]

# every row filled
# the free sites left after fill must be none
set occupied 0
set row_area 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set occupied [expr {$occupied + double([$box getDX]) * [$box getDY]}]
}
set unfilled [expr {($row_area - $occupied) / double($micron * $micron)}]
puts [format "row area not covered by a cell: %.2f um2" $unfilled]
if {$unfilled > 0.01} {
  fail [format "%.2f um2 of the rows hold no cell" $unfilled]
}

# parasitics for the hold paths
# a routed database is timed on the spef that the flow wrote beside it
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  set spef $flow_dir/$input_db.spef
  if {![file exists $spef]} {
    error "cell report: $input_db is routed but $spef is missing"
  }
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
} else {
  estimate_parasitics -placement
}
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_constraints
sta::worst_slack_cmd min

# liberty arcs
# the pins that a combinational arc joins to a pin, on its output side (to) or input side (from)
proc arc_pins {master pin_name side} {
  if {![info exists ::arc_pins($master,$pin_name,$side)]} {
    set pins {}
    set cell [sta::find_liberty_cell $master]
    if {$cell ne "NULL"} {
      set other [expr {$side eq "to" ? "from" : "to"}]
      foreach arc_set [$cell timing_arc_sets] {
        if {[$arc_set role] eq "combinational" && [[$arc_set $other] bus_name] eq $pin_name} {
          lappend pins [[$arc_set $side] bus_name]
        }
      }
    }
    set ::arc_pins($master,$pin_name,$side) [lsort -unique $pins]
  }
  return $::arc_pins($master,$pin_name,$side)
}

proc sequential {master} {
  if {![info exists ::sequential($master)]} {
    set ::sequential($master) 0
    set cell [sta::find_liberty_cell $master]
    if {$cell ne "NULL"} {
      foreach arc_set [$cell timing_arc_sets] {
        if {[string match "*Clk to Q" [$arc_set role]]} {
          set ::sequential($master) 1
        }
      }
    }
  }
  return $::sequential($master)
}

proc buffer {master} {
  set cell [sta::find_liberty_cell $master]
  return [expr {$cell ne "NULL" && [$cell is_buffer]}]
}

# clock trees traced from the clock ports
# a cell passes the clock on when its liberty has a combinational arc from the pin the clock
# enters. Cells that every register of a tree passes form its root chain (the delay buffers), and
# a cell with its output left open is a dummy load of the tree builder.
set clock_cells {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set bterm [$block findBTerm [get_full_name $source]]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      fail "clock [get_name $clock] has no net at [get_full_name $source]"
      continue
    }
    set order {}
    set children {}
    set registers_below {}
    set queue [list [list [$bterm getNet] ""]]
    while {[llength $queue]} {
      lassign [lindex $queue 0] net parent
      set queue [lrange $queue 1 end]
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set name [$inst getName]
        if {![$iterm isInputSignal] || [dict exists $clock_cells $name]} {
          continue
        }
        set master [[$inst getMaster] getName]
        set outputs {}
        if {![[$inst getMaster] isBlock]} {
          set outputs [arc_pins $master [[$iterm getMTerm] getName] to]
        }
        if {![llength $outputs]} {
          if {$parent ne "" && ![[$inst getMaster] isBlock] && [sequential $master]} {
            dict incr registers_below $parent
          }
          continue
        }
        set output [[$inst findITerm [lindex $outputs 0]] getNet]
        if {$output eq "NULL"} {
          dict set clock_cells $name "clock dummy load"
        } elseif {[buffer $master] || [[sta::find_liberty_cell $master] is_inverter]} {
          dict set clock_cells $name "clock buffer"
          lappend queue [list $output $name]
        } else {
          dict set clock_cells $name "clock gate"
          lappend queue [list $output $name]
        }
        lappend order $name
        dict lappend children $parent $name
      }
    }
    foreach name [lreverse $order] {
      if {[dict exists $children $name]} {
        foreach child [dict get $children $name] {
          if {[dict exists $registers_below $child]} {
            dict incr registers_below $name [dict get $registers_below $child]
          }
        }
      }
    }
    if {![dict exists $children ""]} {
      continue
    }
    set total [tcl::mathop::+ 0 {*}[lmap child [dict get $children ""] {
      expr {[dict exists $registers_below $child] ? [dict get $registers_below $child] : 0}
    }]]
    if {[dict exists $registers_below ""]} {
      incr total [dict get $registers_below ""]
    }
    set name ""
    set chain {}
    while {[dict exists $children $name]} {
      set next ""
      foreach child [dict get $children $name] {
        if {[dict exists $registers_below $child] && [dict get $registers_below $child] == $total &&
            [dict get $clock_cells $child] eq "clock buffer"} {
          set next $child
        }
      }
      if {$next eq ""} {
        break
      }
      dict set clock_cells $next "clock root chain"
      lappend chain $next
      set name $next
    }
    puts [format "clock %s from port %s: %d cells, %d registers, root chain of %d cells" [get_name $clock] \
      [get_full_name $source] [llength $order] $total [llength $chain]]
  }
}

# kinds
# A kind comes from what a cell does, not from its name. The clock trace gives the clock cells.
# Elsewhere the Liberty view decides: a clock-to-output arc makes a flop, a tie cell drives a
# constant, a buffer (the HB delay cells among them) passes its input on, and any other function
# is logic. A buffer that a timing tool put in (source TIMING, which the netlist's cells and those
# of the flow's own scripts lack) is a hold buffer when its master is one that the flow's hold
# repairs take, an HB delay cell or BUFx2 at RVT, unless it is a port's own buffer. A repair
# buffer of that size that a hold repair slowed to RVT is therefore counted with them. Every other
# buffer serves drive and is a repair buffer.
set hold_masters {HB*xp67_ASAP7_75t_R BUFx2_ASAP7_75t_R}
proc hold_master {master} {
  foreach pattern $::hold_masters {
    if {[string match $pattern $master]} {
      return 1
    }
  }
  return 0
}

proc signal_net {inst output} {
  foreach iterm [$inst getITerms] {
    if {$output ? [$iterm isOutputSignal] : [$iterm isInputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc input_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# port buffers
# An output pin's driver is the port's own buffer. At an input pin, hold repair puts its delays
# between the pin and the port's own buffer, and at times after it, so the port's buffer is taken
# as the last buffer in series from the pin that is not a delay cell.
set port_buffers {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  if {[$bterm getIoType] eq "OUTPUT"} {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [buffer [[[$driver getInst] getMaster] getName]]} {
      dict set port_buffers [[$driver getInst] getName] 1
    }
    continue
  }
  set last ""
  for {set step 0} {$step < 1000 && $net ne "NULL"} {incr step} {
    set loads [input_loads $net]
    if {[llength $loads] != 1} {
      break
    }
    set inst [[lindex $loads 0] getInst]
    if {[dict exists $clock_cells [$inst getName]] || [[$inst getMaster] isBlock] ||
        ![buffer [[$inst getMaster] getName]]} {
      break
    }
    if {![string match HB* [[$inst getMaster] getName]]} {
      set last [$inst getName]
    }
    set net [signal_net $inst 1]
  }
  if {$last ne ""} {
    dict set port_buffers $last 1
  }
}

set cell_kind {}
set inserted 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {[$master isBlock] || $type eq "CORE_WELLTAP" || $type eq "CORE_SPACER"} {
    continue
  }
  set name [$inst getName]
  set master_name [$master getName]
  if {[$inst getSourceType] eq "TIMING"} {
    incr inserted
  }
  if {[dict exists $clock_cells $name]} {
    set kind [dict get $clock_cells $name]
  } elseif {$type ni {CORE CORE_TIEHIGH CORE_TIELOW}} {
    fail "$name is a $master_name of class $type, which the report cannot place"
    continue
  } elseif {[sta::find_liberty_cell $master_name] eq "NULL"} {
    fail "$name is a $master_name, which has no Liberty view, so its kind is unknown"
    continue
  } elseif {$type in {CORE_TIEHIGH CORE_TIELOW}} {
    set kind tie
  } elseif {[sequential $master_name]} {
    set kind flop
  } elseif {[buffer $master_name]} {
    set kind "repair buffer"
    if {[$inst getSourceType] eq "TIMING" && ![dict exists $port_buffers $name] && [hold_master $master_name]} {
      set kind "hold buffer"
    }
  } else {
    set kind logic
  }
  dict set cell_kind $name $kind
  set area [expr {[$master getWidth] * [$master getHeight] / double($micron * $micron)}]
  dict set instance_area $name $area
}
if {$inserted == 0} {
  fail "no cell has source TIMING, so the buffers that the timing tools put in cannot be told"
}

# resized delay cells
# A setup repair can size up a delay cell in a chain of them (hold18878 at rst_n in route_4a), so
# a buffer driven by a hold buffer whose one load is a hold buffer is taken as part of the chain.
foreach name [dict keys $cell_kind] {
  set inst [$block findInst $name]
  if {[dict get $cell_kind $name] ne "repair buffer" || [$inst getSourceType] ne "TIMING" ||
      [dict exists $port_buffers $name]} {
    continue
  }
  set input [signal_net $inst 0]
  set output [signal_net $inst 1]
  if {$input eq "NULL" || [$input getFirstOutput] eq "NULL" || $output eq "NULL" || [llength [$output getBTerms]] ||
      [llength [input_loads $output]] != 1} {
    continue
  }
  set driver [[[$input getFirstOutput] getInst] getName]
  set load [[[lindex [input_loads $output] 0] getInst] getName]
  if {[dict exists $cell_kind $driver] && [dict get $cell_kind $driver] eq "hold buffer" &&
      [dict exists $cell_kind $load] && [dict get $cell_kind $load] eq "hold buffer"} {
    dict set cell_kind $name "hold buffer"
  }
}

# hold buffer classes
# each hold buffer is classed by the hold path through it with the least slack. The path is
# followed forward to its end and back to its start, one pin at a time, taking the pin of least
# hold slack. An end on a scan input (SI, SE) is scan, on an SRAM pin is sram, and a path that
# ends on an output port or starts on an input port is port. Any other end is a register's data
# pin (D, or a clock gate's enable).
proc hold_slack {pin} {
  set object [expr {[string first / $pin] < 0 ? [get_ports $pin] : [get_pins $pin]}]
  set slack [get_property $object slack_min]
  if {$slack eq "" || ![string is double $slack] || abs($slack) > 1e6} {
    return ""
  }
  return $slack
}

proc least_slack {pins} {
  set best ""
  set best_slack ""
  foreach pin $pins {
    set slack [hold_slack $pin]
    if {$slack ne "" && ($best_slack eq "" || $slack < $best_slack)} {
      set best $pin
      set best_slack $slack
    }
  }
  return $best
}

proc path_end {iterm} {
  for {set step 0} {$step < 1000} {incr step} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    set candidates {}
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend candidates [$bterm getName]
      }
    }
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} {
        lappend candidates "[[$load getInst] getName]/[[$load getMTerm] getName]"
      }
    }
    set pin [least_slack $candidates]
    if {$pin eq ""} {
      return ""
    }
    if {[string first / $pin] < 0} {
      return port
    }
    set inst [[ord::get_db_block] findInst [file dirname $pin]]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      return sram
    }
    set outputs [arc_pins [$master getName] [file tail $pin] to]
    if {![llength $outputs]} {
      return [expr {[file tail $pin] in {SI SE} ? "scan" : "register"}]
    }
    set output [least_slack [lmap output $outputs {string cat [$inst getName]/$output}]]
    if {$output eq ""} {
      return ""
    }
    set iterm [$inst findITerm [file tail $output]]
  }
  return ""
}

proc path_start {iterm} {
  for {set step 0} {$step < 1000} {incr step} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return port
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      return sram
    }
    if {[sequential [$master getName]]} {
      return register
    }
    set inputs [arc_pins [$master getName] [[$driver getMTerm] getName] from]
    set input [least_slack [lmap input $inputs {string cat [$inst getName]/$input}]]
    if {$input eq ""} {
      return ""
    }
    set iterm [$inst findITerm [file tail $input]]
  }
  return ""
}

set hold_class {}
set hold_path {}
dict for {name kind} $cell_kind {
  if {$kind ne "hold buffer"} {
    continue
  }
  set inst [$block findInst $name]
  set output ""
  set input ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set output $iterm
    } elseif {[$iterm isInputSignal]} {
      set input $iterm
    }
  }
  set end [path_end $output]
  set start [path_start $input]
  if {$end eq "" || $start eq ""} {
    fail "hold buffer $name has no hold path to class it by"
    continue
  }
  if {$end in {scan sram}} {
    set class $end
  } elseif {$end eq "port" || $start eq "port"} {
    set class port
  } else {
    set class register
  }
  dict set hold_class $name $class
  dict set hold_path $name [list $start $end]
}

# units
# a flat name keeps the RTL hierarchy as its prefix, grouped at the first level, or at the first
# two below a generate array (g_lane[1].u_lane_back). Cells whose names lost the hierarchy in
# synthesis or repair take the unit that most of their loads have, and failing that the unit of
# their driver. Clock tree cells are a group of their own.
proc unit_of_name {name} {
  set parts [split [string map {\\ {}} $name] .]
  if {[llength $parts] < 2} {
    return ""
  }
  set first [lindex $parts 0]
  if {[string match {*\[*\]} $first] && [llength $parts] > 2} {
    return "$first.[lindex $parts 1]"
  }
  return $first
}

set unit {}
set pending {}
dict for {name kind} $cell_kind {
  if {[string match "clock *" $kind]} {
    dict set unit $name "clock trees"
    continue
  }
  set prefix [unit_of_name $name]
  if {$prefix ne ""} {
    dict set unit $name $prefix
    continue
  }
  set loads {}
  set drivers {}
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {[$load isInputSignal]} {
          lappend loads [[$load getInst] getName]
        }
      }
    } else {
      set driver [$net getFirstOutput]
      if {$driver ne "NULL"} {
        lappend drivers [[$driver getInst] getName]
      }
    }
  }
  dict set pending $name [list $loads $drivers]
}
foreach side {0 1 0 1} {
  while {[dict size $pending]} {
    set assigned 0
    dict for {name neighbours} $pending {
      set votes {}
      foreach neighbour [lindex $neighbours $side] {
        if {[dict exists $unit $neighbour] && [dict get $unit $neighbour] ne "clock trees"} {
          dict incr votes [dict get $unit $neighbour]
        }
      }
      if {![dict size $votes]} {
        continue
      }
      set best [lindex [lsort -stride 2 -index 1 -integer -decreasing [lsort -stride 2 $votes]] 0]
      dict set unit $name $best
      dict unset pending $name
      incr assigned
    }
    if {$assigned == 0} {
      break
    }
  }
}
dict for {name neighbours} $pending {
  dict set unit $name "top level"
}

# tables
proc add {table key column area} {
  upvar $table rows
  dict incr rows($key) $column
  dict incr rows($key) cells
  set old [expr {[dict exists $rows($key) area] ? [dict get $rows($key) area] : 0.0}]
  dict set rows($key) area [expr {$old + $area}]
}
set kind_order {flop logic tie "repair buffer" "hold buffer" "clock root chain" "clock buffer" "clock gate" "clock dummy load"}
dict for {name kind} $cell_kind {
  if {$kind ni $kind_order} {
    fail "$name is of kind $kind, which the report does not list"
  }
  add by_kind $kind count [dict get $instance_area $name]
  add by_unit [dict get $unit $name] $kind [dict get $instance_area $name]
  if {[dict exists $hold_class $name]} {
    add by_class [dict get $hold_class $name] [lindex [dict get $hold_path $name] 0] [dict get $instance_area $name]
  }
}

puts "cells by kind, taps and fill aside:"
puts [format "  %-18s %7s %11s" kind cells "area (um2)"]
set total_cells 0
set total_area 0.0
foreach kind $kind_order {
  if {![info exists by_kind($kind)]} {
    puts [format "  %-18s %7d %11.1f" $kind 0 0]
    continue
  }
  puts [format "  %-18s %7d %11.1f" $kind [dict get $by_kind($kind) cells] [dict get $by_kind($kind) area]]
  incr total_cells [dict get $by_kind($kind) cells]
  set total_area [expr {$total_area + [dict get $by_kind($kind) area]}]
}
puts [format "  %-18s %7d %11.1f" total $total_cells $total_area]
set other_rvt 0
dict for {name kind} $cell_kind {
  if {$kind eq "repair buffer" && [string match *_R [[[$block findInst $name] getMaster] getName]]} {
    incr other_rvt
  }
}
puts "RVT buffers outside the clock trees that are not hold buffers: $other_rvt"
if {$total_cells != $logic} {
  fail "kinds hold $total_cells cells, the threshold count $logic"
}

puts "hold buffers by class, and where their paths start:"
puts [format "  %-9s %7s %11s %9s %9s %9s" class cells "area (um2)" register sram port]
foreach class {scan register port sram} {
  if {![info exists by_class($class)]} {
    puts [format "  %-9s %7d %11.1f %9d %9d %9d" $class 0 0 0 0 0]
    continue
  }
  set row $by_class($class)
  set starts {}
  foreach start {register sram port} {
    lappend starts [expr {[dict exists $row $start] ? [dict get $row $start] : 0}]
  }
  puts [format "  %-9s %7d %11.1f %9d %9d %9d" $class [dict get $row cells] [dict get $row area] {*}$starts]
}

puts "cells by unit:"
set columns {flop logic "repair buffer" "hold buffer"}
puts [format "  %-26s %7s %10s %7s %7s %7s %7s %7s" unit cells "area (um2)" flops logic repair hold clock]
foreach key [lsort -dictionary [array names by_unit]] {
  set row $by_unit($key)
  set values {}
  foreach column $columns {
    lappend values [expr {[dict exists $row $column] ? [dict get $row $column] : 0}]
  }
  set clock 0
  foreach column {"clock root chain" "clock buffer" "clock gate" "clock dummy load"} {
    if {[dict exists $row $column]} {
      incr clock [dict get $row $column]
    }
  }
  puts [format "  %-26s %7d %10.1f %7d %7d %7d %7d %7d" $key [dict get $row cells] [dict get $row area] {*}$values $clock]
}

if {[llength $failures] > 0} {
  error "cell report: [llength $failures] failures"
}
