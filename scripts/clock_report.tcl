set input_db [expr {[info exists ::env(CLOCK_DB)] ? $::env(CLOCK_DB) : "4_2_cts_repair"}]
source flow/load.tcl
set_propagated_clock [all_clocks]

# parasitics
# a routed database is extracted; before routing the placement estimate stands in.
set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  set spef [file join $flow_dir clock_report.spef]
  write_spef $spef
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

# clock arrival of a rising edge at a pin, {corner {early late}}
proc arrival {pin} {
  set vertex [lindex [[sta::get_port_pin_error pin $pin] vertices] 0]
  set found {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> corner clock]} {
        continue
      }
      set time [expr {[$path arrival] * 1e12}]
      if {[dict exists $found $corner $side]} {
        set time [expr {$side eq "min" ? min($time, [dict get $found $corner $side]) : max($time, [dict get $found $corner $side])}]
      }
      dict set found $corner $side $time
      dict set found $corner clock $clock
    }
    $paths finish
  }
  return $found
}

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

if {[llength $failures] > 0} {
  error "clock report: [llength $failures] failures"
}
