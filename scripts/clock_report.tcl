set input_db [expr {[info exists ::env(CLOCK_DB)] ? $::env(CLOCK_DB) : "4_2_cts_repair"}]
source flow/load.tcl
set_propagated_clock [all_clocks]

# parasitics
# a routed database is timed on the spef that the flow wrote beside it; before routing the
# placement estimate stands in.
set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  set spef [file join $flow_dir $input_db.spef]
  if {![file exists $spef]} {
    error "clock report: $input_db is routed but $spef is missing"
  }
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
} else {
  estimate_parasitics -placement
}
set ::clock_tree_built 1
read_constraints
sta::worst_slack_cmd max

set corners {slow fast}
set failures {}
proc fail {message} {
  lappend ::failures $message
  puts "FAIL $message"
}

source flow/clock_arrival.tcl

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# register clock pins by clock, macros and clock gates aside
set registers {clk {} aclk {}}
set srams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend srams [$inst findITerm clk]
    continue
  }
  if {![string match SDFH* [$master getName]]} {
    continue
  }
  set pin "[$inst getName]/CLK"
  set times [arrival [get_pins $pin]]
  if {![dict size $times]} {
    fail "$pin has no propagated clock"
    continue
  }
  dict lappend registers [dict get $times slow clock] [list $pin $times]
}

# skew and insertion delay of each tree
puts [format "%-6s %-5s %8s %10s %10s %10s %10s" clock corner sinks "mean (ps)" "min (ps)" "max (ps)" "skew (ps)"]
foreach clock {clk aclk} {
  foreach corner $corners {
    set values {}
    foreach entry [dict get $registers $clock] {
      lappend values [expr {([dict get [lindex $entry 1] $corner min] + [dict get [lindex $entry 1] $corner max]) / 2}]
    }
    set mean_arrival($clock,$corner) [mean $values]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    puts [format "%-6s %-5s %8d %10.1f %10.1f %10.1f %10.1f" $clock $corner [llength $values] \
      $mean_arrival($clock,$corner) $low $high [expr {$high - $low}]]
  }
}

# aclk against clk
foreach corner $corners {
  set difference [expr {$mean_arrival(aclk,$corner) - $mean_arrival(clk,$corner)}]
  puts [format "aclk mean arrival against clk, %s: %+.1f ps" $corner $difference]
}
set crossing {}
foreach {from to} {clk aclk aclk clk} {
  foreach path_end [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay max \
      -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    dict set crossing [get_full_name [$path_end pin]] 1
  }
}
foreach corner $corners {
  set clk_values {}
  set aclk_values {}
  foreach clock {clk aclk} {
    foreach entry [dict get $registers $clock] {
      set data_pin "[file dirname [lindex $entry 0]]/D"
      if {[dict exists $crossing $data_pin]} {
        lappend ${clock}_values [dict get [lindex $entry 1] $corner max]
      }
    }
  }
  if {[llength $clk_values] && [llength $aclk_values]} {
    puts [format "crossing registers, %s: %d on clk, mean %.1f ps; %d on aclk, mean %.1f ps" $corner \
      [llength $clk_values] [mean $clk_values] [llength $aclk_values] [mean $aclk_values]]
  } else {
    fail "no crossing registers found at $corner"
  }
}

# sram clock offset
# the offset is counted from the registers' early arrival to the srams' late one, so that the
# derates are in it, and is the margin over the srams' own hold time.
set offset_bar {fast 55 slow 100}
foreach corner $corners {
  set register_early {}
  foreach entry [dict get $registers clk] {
    lappend register_early [dict get [lindex $entry 1] $corner min]
  }
  set early_mean [mean $register_early]
  set offsets {}
  foreach pin $srams {
    set name "[[$pin getInst] getName]/clk"
    set times [arrival [get_pins $name]]
    if {![dict exists $times $corner max]} {
      fail "$name has no propagated clock"
      continue
    }
    lappend offsets [expr {$early_mean - [dict get $times $corner max]}] $name
  }
  if {![dict size $offsets]} {
    continue
  }
  set least [tcl::mathfunc::min {*}[dict keys $offsets]]
  set most [tcl::mathfunc::max {*}[dict keys $offsets]]
  puts [format "sram clock offset, %s: %.1f to %.1f ps ahead of the registers' mean early arrival of %.1f ps" \
    $corner $least $most $early_mean]
  if {$corner eq "fast" && $least < [dict get $offset_bar fast]} {
    fail [format "sram clock offset %.1f ps at fast, below %d ps" $least [dict get $offset_bar fast]]
  }
}

# port registers
# registers that a port reaches or that reach a port, the resets and scan enable aside
set port_registers {}
set data_inputs [get_ports -filter "direction == input" {key_* res_* s_axi_a* s_axi_w* s_axi_b* s_axi_r* scan_in*}]
foreach inst [concat [sta::get_fanout -from $data_inputs -endpoints_only -only_cells -flat] \
    [sta::get_fanin -to [all_outputs] -startpoints_only -only_cells -flat]] {
  dict set port_registers "[get_full_name $inst]/CLK" 1
}
foreach corner $corners {
  set worst 0
  set worst_pin ""
  set count 0
  foreach clock {clk aclk} {
    foreach entry [dict get $registers $clock] {
      if {![dict exists $port_registers [lindex $entry 0]]} {
        continue
      }
      incr count
      set times [dict get [lindex $entry 1] $corner]
      set offset [expr {([dict get $times min] + [dict get $times max]) / 2 - $mean_arrival($clock,$corner)}]
      if {abs($offset) > abs($worst)} {
        set worst $offset
        set worst_pin [lindex $entry 0]
      }
    }
  }
  puts [format "port registers, %s: %d, farthest %+.1f ps from their clock's mean (%s)" $corner $count $worst $worst_pin]
}

# hold into the srams at the fast corner
set sram_inputs {}
set sram_iterms {}
foreach pin $srams {
  foreach iterm [[$pin getInst] getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "clk" && [$iterm getNet] ne "NULL"} {
      lappend sram_iterms $iterm
      lappend sram_inputs [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
  }
}
set hold_slacks {}
foreach path_end [find_timing_paths -to [get_pins $sram_inputs] -path_delay min -corner fast \
    -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
  lappend hold_slacks [expr {[$path_end slack] * 1e12}]
}
set negative [llength [lsearch -all -inline -regexp $hold_slacks {^-}]]
puts [format "sram input hold, fast: %d inputs timed of %d, worst %.1f ps, %d negative" \
  [llength $hold_slacks] [llength $sram_inputs] [tcl::mathfunc::min {*}$hold_slacks] $negative]
if {[llength $hold_slacks] != [llength $sram_inputs]} {
  fail "[expr {[llength $sram_inputs] - [llength $hold_slacks]}] sram inputs have no hold check"
}

# hold buffers on sram input nets
# repair names its hold buffers hold*; each sram input is traced back through buffers to the
# first other driver.
set hold_buffers 0
set buffered_inputs 0
foreach iterm $sram_iterms {
  set net [$iterm getNet]
  set count 0
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      break
    }
    if {[string match hold* [$inst getName]]} {
      incr count
    }
    set net [[$inst findITerm A] getNet]
  }
  incr hold_buffers $count
  if {$count > 0} {
    incr buffered_inputs
  }
}
puts "hold buffers on sram input nets: $hold_buffers, on $buffered_inputs of [llength $sram_inputs] inputs"

# tree structure
# each tree is traced from its clock's source port. A cell passes the clock on when its liberty
# has a combinational arc from the pin the clock enters to an output. Anything else the clock
# reaches is a sink, so a new tree needs no names here. A cell whose output is left open is a
# dummy load that the tree builder added for balance.
proc clock_outputs {master pin_name} {
  if {![info exists ::clock_outputs($master,$pin_name)]} {
    set outputs {}
    set cell [sta::find_liberty_cell $master]
    if {$cell ne "NULL"} {
      foreach arc_set [$cell timing_arc_sets] {
        if {[$arc_set role] eq "combinational" && [[$arc_set from] bus_name] eq $pin_name} {
          lappend outputs [[$arc_set to] bus_name]
        }
      }
    }
    set ::clock_outputs($master,$pin_name) [lsort -unique $outputs]
  }
  return $::clock_outputs($master,$pin_name)
}

proc launches {master pin_name} {
  set cell [sta::find_liberty_cell $master]
  if {$cell ne "NULL"} {
    foreach arc_set [$cell timing_arc_sets] {
      if {[string match "*Clk to Q" [$arc_set role]] && [[$arc_set from] bus_name] eq $pin_name} {
        return 1
      }
    }
  }
  return 0
}

proc cell_kind {master} {
  set cell [sta::find_liberty_cell $master]
  if {[$cell is_buffer]} {
    return buffer
  } elseif {[$cell is_inverter]} {
    return inverter
  }
  return gate
}

proc location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

proc distance {from to} {
  return [expr {(abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])) / double($::micron)}]
}

set micron [$block getDbUnitsPerMicron]
set tree_clocks {}
foreach clock {clk aclk} {
  set sources [get_property [get_clocks $clock] sources]
  if {[llength $sources] != 1} {
    fail "clock $clock has [llength $sources] source ports"
    continue
  }
  set port_name [get_full_name [lindex $sources 0]]
  set bterm [$block findBTerm $port_name]
  set box [$bterm getBBox]
  set port_xy [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  lappend tree_clocks $clock
  set tree($clock,port) $port_name
  set tree($clock,port_xy) $port_xy

  # breadth first from the port
  # a cell is {input, output, driver of its input, hop length, depth, kind, master}
  # and a sink is {driver, hop length, depth, kind}
  set tree($clock,cells) {}
  set tree($clock,driver_cell) {}
  set tree($clock,sinks) {}
  set tree($clock,nets) {}
  set queue [list [list [$bterm getNet] $port_name $port_xy 0]]
  set seen {}
  while {[llength $queue]} {
    lassign [lindex $queue 0] net driver driver_xy depth
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} {
      fail "clock $clock reaches net [$net getName] twice"
      continue
    }
    dict set seen [$net getName] 1
    lappend tree($clock,nets) $net
    set loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      incr loads
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin "[$inst getName]/[[$iterm getMTerm] getName]"
      set length [distance $driver_xy [location $iterm]]
      set outputs {}
      if {![$master isBlock]} {
        set outputs [clock_outputs [$master getName] [[$iterm getMTerm] getName]]
      }
      if {![llength $outputs]} {
        set kind [expr {[$master isBlock] ? "sram" : ([launches [$master getName] [[$iterm getMTerm] getName]] ? "register" : "other")}]
        dict set tree($clock,sinks) $pin [list $driver $length $depth $kind]
        continue
      }
      if {[llength $outputs] > 1} {
        fail "$pin passes the clock to [llength $outputs] outputs"
      }
      set output "[$inst getName]/[lindex $outputs 0]"
      set output_iterm [$inst findITerm [lindex $outputs 0]]
      set kind [cell_kind [$master getName]]
      if {[$output_iterm getNet] eq "NULL"} {
        set kind load
      }
      dict set tree($clock,cells) [$inst getName] [list $pin $output $driver $length [expr {$depth + 1}] \
        $kind [$master getName]]
      dict set tree($clock,driver_cell) $output [$inst getName]
      if {[$output_iterm getNet] ne "NULL"} {
        lappend queue [list [$output_iterm getNet] $output [location $output_iterm] [expr {$depth + 1}]]
      }
    }
    set tree($clock,loads,[$net getName]) $loads
  }
}

# arrival, mean of early and late, cached by pin and edge
proc mean_arrival {pin edge corner {side mean}} {
  if {![info exists ::arrival_cache($pin,$edge)]} {
    set object [expr {[string first / $pin] < 0 ? [get_ports $pin] : [get_pins $pin]}]
    set ::arrival_cache($pin,$edge) [arrival $object $edge]
  }
  set times $::arrival_cache($pin,$edge)
  if {![dict exists $times $corner max]} {
    error "clock report: no clock arrival at $pin ($edge) at $corner"
  }
  if {$side ne "mean"} {
    return [dict get $times $corner $side]
  }
  return [expr {([dict get $times $corner min] + [dict get $times $corner max]) / 2}]
}

# cells from the port to a sink, root first
proc sink_path {clock sink} {
  set cells {}
  set driver [lindex [dict get $::tree($clock,sinks) $sink] 0]
  while {[dict exists $::tree($clock,driver_cell) $driver]} {
    set cell [dict get $::tree($clock,driver_cell) $driver]
    set cells [linsert $cells 0 $cell]
    set driver [lindex [dict get $::tree($clock,cells) $cell] 2]
  }
  return $cells
}

# edge at each pin of a path that gives a rising edge at the sink
proc path_edges {clock path} {
  set edge rise
  set edges {}
  for {set i [expr {[llength $path] - 1}]} {$i >= 0} {incr i -1} {
    lassign [dict get $::tree($clock,cells) [lindex $path $i]] input output - - - kind
    dict set edges $output $edge
    if {$kind eq "inverter"} {
      set edge [expr {$edge eq "rise" ? "fall" : "rise"}]
    }
    dict set edges $input $edge
  }
  dict set edges $::tree($clock,port) $edge
  return $edges
}

foreach clock $tree_clocks {
  set cells $tree($clock,cells)
  set sinks $tree($clock,sinks)
  set kinds {register 0 sram 0 other 0}
  foreach sink [dict keys $sinks] {
    dict incr kinds [lindex [dict get $sinks $sink] 3]
  }
  set register_count [dict get $kinds register]
  if {$register_count == 0} {
    fail "tree of $clock from port $tree($clock,port) reaches no register"
    continue
  }
  puts [format "%s tree from port %s at (%.1f, %.1f) um: %d cells, %d registers, %d srams, %d other sinks" $clock \
    $tree($clock,port) [expr {[lindex $tree($clock,port_xy) 0] / double($micron)}] \
    [expr {[lindex $tree($clock,port_xy) 1] / double($micron)}] [dict size $cells] $register_count \
    [dict get $kinds sram] [dict get $kinds other]]
  if {[dict get $kinds other] > 0} {
    foreach sink [dict keys $sinks] {
      if {[lindex [dict get $sinks $sink] 3] eq "other"} {
        puts "$clock other sink: $sink"
      }
    }
  }

  # levels
  set depths {}
  foreach sink [dict keys $sinks] {
    lassign [dict get $sinks $sink] - - depth kind
    dict lappend depths $kind $depth
    dict incr histogram($clock,$kind) $depth
  }
  foreach kind {register sram} {
    if {![dict exists $depths $kind]} {
      continue
    }
    set values [dict get $depths $kind]
    puts [format "%s levels to %ss: min %d, mean %.2f, max %d" $clock $kind [tcl::mathfunc::min {*}$values] \
      [mean $values] [tcl::mathfunc::max {*}$values]]
  }
  foreach depth [lsort -integer -unique [concat {*}[dict values $depths]]] {
    set counts {}
    foreach kind {register sram other} {
      if {[info exists histogram($clock,$kind)] && [dict exists $histogram($clock,$kind) $depth]} {
        set count [dict get $histogram($clock,$kind) $depth]
        lappend counts [expr {$count == 1 ? "1 $kind" : "$count ${kind}s"}]
      }
    }
    puts [format "%s depth %2d: %s" $clock $depth [join $counts ", "]]
  }

  # cells by master
  set masters {}
  foreach cell [dict keys $cells] {
    lassign [dict get $cells $cell] - - - - - kind master
    dict incr masters "$master $kind"
  }
  foreach entry [lsort [dict keys $masters]] {
    lassign $entry master kind
    puts [format "%s cells: %-22s %-8s %5d" $clock $master $kind [dict get $masters $entry]]
  }

  # routed wire by layer
  set layers {}
  set routed_nets 0
  foreach net $tree($clock,nets) {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    incr routed_nets
    set iterator [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set shape [odb::dbWirePathShape]
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
      while {[$iterator getNextShape $shape]} {
        set rect [$shape cget -shape]
        if {[$rect isVia]} {
          continue
        }
        dict incr layers [[$shape cget -layer] getName] [expr {max([$rect getDX], [$rect getDY]) - min([$rect getDX], [$rect getDY])}]
      }
    }
  }
  if {$routed_nets == 0} {
    puts "$clock wire: not routed, [llength $tree($clock,nets)] nets"
  } else {
    set total 0
    set parts {}
    foreach layer [lsort -dictionary [dict keys $layers]] {
      set length [expr {[dict get $layers $layer] / double($micron)}]
      set total [expr {$total + $length}]
      lappend parts [format "%s %.0f" $layer $length]
    }
    puts [format "%s wire, routed, um: %s, total %.0f on %d of %d nets" $clock [join $parts ", "] $total \
      $routed_nets [llength $tree($clock,nets)]]
    if {$routed_nets != [llength $tree($clock,nets)]} {
      fail "$clock has [expr {[llength $tree($clock,nets)] - $routed_nets}] nets without routed wire"
    }
  }

  # first branch, the first net with more than one load
  set net [[$block findBTerm $tree($clock,port)] getNet]
  set driver $tree($clock,port)
  set passed 0
  while {$tree($clock,loads,[$net getName]) == 1} {
    set load ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set load [$iterm getInst]
      }
    }
    if {![dict exists $cells [$load getName]]} {
      break
    }
    set driver [lindex [dict get $cells [$load getName]] 1]
    set net [[[$load getBlock] findITerm $driver] getNet]
    incr passed
  }
  foreach corner $corners {
    puts [format "%s first branch, %s: net %s with %d loads, after %d cells, %.1f ps" $clock $corner [$net getName] \
      $tree($clock,loads,[$net getName]) $passed [mean_arrival $driver rise $corner]]
  }

  # registers below each cell, and the root chain that every register passes
  set below {}
  set register_paths {}
  foreach sink [dict keys $sinks] {
    if {[lindex [dict get $sinks $sink] 3] ne "register"} {
      continue
    }
    set path [sink_path $clock $sink]
    dict set register_paths $sink $path
    foreach cell $path {
      dict incr below $cell
    }
  }
  set root_chain {}
  set path [lindex [dict values $register_paths] 0]
  foreach cell $path {
    if {[dict get $below $cell] != $register_count} {
      break
    }
    lappend root_chain $cell
  }
  set chain_masters {}
  foreach cell $root_chain {
    dict incr chain_masters [lindex [dict get $cells $cell] 6]
  }
  set chain_text {}
  dict for {master count} $chain_masters {
    lappend chain_text "$count $master"
  }
  if {[llength $root_chain]} {
    set last [lindex [dict get $cells [lindex $root_chain end]] 1]
    lassign [location [[$block findInst [lindex $root_chain end]] findITerm [file tail $last]]] x y
    puts [format "%s root chain: %d cells (%s) ending at (%.1f, %.1f) um, where the registers split" $clock \
      [llength $root_chain] [join $chain_text ", "] [expr {$x / double($micron)}] [expr {$y / double($micron)}]]
  } else {
    puts "$clock root chain: none, the registers split at the port"
  }

  # insertion along the path to a register
  # each cell's stage is its delay and the wire to the next cell. Trunk is the part between
  # the root chain and a clock gate; registers without a gate have none.
  set segments {port root trunk gate tree leaf}
  foreach corner $corners {
    foreach segment $segments {
      set share($segment) 0.0
      set span($segment) 0.0
      set stages($segment) 0
    }
    set groups {gated {count 0 total 0.0 cells 0} ungated {count 0 total 0.0 cells 0}}
    dict for {sink path} $register_paths {
      set edges [path_edges $clock $path]
      set edge [dict get $edges $tree($clock,port)]
      set last_gate -1
      for {set i 0} {$i < [llength $path]} {incr i} {
        if {[lindex [dict get $cells [lindex $path $i]] 5] eq "gate"} {
          set last_gate $i
        }
      }
      set previous $tree($clock,port)
      set previous_edge $edge
      set segment port
      for {set i 0} {$i < [llength $path]} {incr i} {
        lassign [dict get $cells [lindex $path $i]] input output - hop - kind
        set share($segment) [expr {$share($segment) + [mean_arrival $input [dict get $edges $input] $corner] - \
          [mean_arrival $previous $previous_edge $corner]}]
        set span($segment) [expr {$span($segment) + $hop}]
        if {$i < [llength $root_chain]} {
          set segment root
        } elseif {$kind eq "gate"} {
          set segment gate
        } elseif {$i < $last_gate} {
          set segment trunk
        } else {
          set segment tree
        }
        incr stages($segment)
        set share($segment) [expr {$share($segment) + [mean_arrival $output [dict get $edges $output] $corner] - \
          [mean_arrival $input [dict get $edges $input] $corner]}]
        set previous $output
        set previous_edge [dict get $edges $output]
      }
      if {[llength $path]} {
        set segment leaf
      }
      set share($segment) [expr {$share($segment) + [mean_arrival $sink rise $corner] - \
        [mean_arrival $previous $previous_edge $corner]}]
      set group [expr {$last_gate >= 0 ? "gated" : "ungated"}]
      dict set groups $group count [expr {[dict get $groups $group count] + 1}]
      dict set groups $group total [expr {[dict get $groups $group total] + [mean_arrival $sink rise $corner]}]
      dict set groups $group cells [expr {[dict get $groups $group cells] + [llength $path]}]
      set span($segment) [expr {$span($segment) + [lindex [dict get $sinks $sink] 1]}]
    }
    set total 0.0
    foreach segment $segments {
      set total [expr {$total + $share($segment)}]
    }
    puts [format "%s insertion, %s: %.1f ps over %d registers" $clock $corner [expr {$total / $register_count}] $register_count]
    set parts {}
    foreach group {gated ungated} {
      set count [dict get $groups $group count]
      if {$count > 0} {
        lappend parts [format "%d %s at %.1f ps and %.2f cells" $count $group \
          [expr {[dict get $groups $group total] / $count}] [expr {[dict get $groups $group cells] / double($count)}]]
      }
    }
    puts "$clock insertion, $corner: [join $parts {, }]"
    foreach segment $segments label {"port and port wire" "root chain" "trunk above the gates" "clock gates" "tree levels" "leaf wire"} {
      puts [format "%s insertion, %s: %-22s %6.1f ps %5.1f%% %5.2f cells %6.1f um" $clock $corner $label \
        [expr {$share($segment) / $register_count}] [expr {100 * $share($segment) / $total}] \
        [expr {$stages($segment) / double($register_count)}] [expr {$span($segment) / $register_count}]]
    }
  }

  # path to a typical register, the one nearest the mean at the slow corner
  set typical ""
  set nearest 1e9
  dict for {sink path} $register_paths {
    set offset [expr {abs([mean_arrival $sink rise slow] - $mean_arrival($clock,slow))}]
    if {$offset < $nearest} {
      set nearest $offset
      set typical $sink
    }
  }
  set path [dict get $register_paths $typical]
  set edges [path_edges $clock $path]
  set previous $tree($clock,port)
  set previous_edge [dict get $edges $previous]
  puts "$clock typical path to $typical, wire into each cell and the cell, slow and fast:"
  foreach cell $path {
    lassign [dict get $cells $cell] input output - hop - - master
    set delays {}
    foreach corner $corners {
      lappend delays [expr {[mean_arrival $input [dict get $edges $input] $corner] - [mean_arrival $previous $previous_edge $corner]}] \
        [expr {[mean_arrival $output [dict get $edges $output] $corner] - [mean_arrival $input [dict get $edges $input] $corner]}]
    }
    lassign $delays wire_slow cell_slow wire_fast cell_fast
    puts [format "%s typical path: %-22s wire %5.1f %5.1f ps, cell %5.1f %5.1f ps, %6.1f um (%s)" $clock $master \
      $wire_slow $wire_fast $cell_slow $cell_fast $hop $cell]
    set previous $output
    set previous_edge [dict get $edges $output]
  }
  set delays {}
  foreach corner $corners {
    lappend delays [expr {[mean_arrival $typical rise $corner] - [mean_arrival $previous $previous_edge $corner]}]
  }
  puts [format "%s typical path: %-22s wire %5.1f %5.1f ps, %6.1f um" $clock "leaf" {*}$delays \
    [lindex [dict get $sinks $typical] 1]]

  # sram paths
  foreach sink [lsort [dict keys $sinks]] {
    if {[lindex [dict get $sinks $sink] 3] ne "sram"} {
      continue
    }
    set path [sink_path $clock $sink]
    set shared 0
    set path_length [lindex [dict get $sinks $sink] 1]
    foreach cell $path {
      if {[dict exists $below $cell]} {
        incr shared
      }
      set path_length [expr {$path_length + [lindex [dict get $cells $cell] 3]}]
    }
    puts [format "%s sram path %s: %d cells, %d of them on register paths, %.0f um, late %.1f ps slow, %.1f ps fast" \
      $clock $sink [llength $path] $shared $path_length [mean_arrival $sink rise slow max] \
      [mean_arrival $sink rise fast max]]
  }
}

if {[llength $failures] > 0} {
  error "clock report: [llength $failures] failures"
}
