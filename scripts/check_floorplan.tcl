source flow/settings.tcl

set placed_db [expr {[info exists ::env(PLACED_DB)] ? $::env(PLACED_DB) : "$flow_dir/3_3_placed.odb"}]
set failures {}
proc fail {message} {
  lappend ::failures $message
  puts "FAIL $message"
}
proc um {value} {
  return [expr {$value / 1000.0}]
}

# specification's figures
set limits [read [open signoff/perlite.limits.toml]]
if {![regexp {\ntop_layer = "(M\d)"} $limits -> limit_signal_layer] ||
    ![regexp {\ntop_supply_layer = "(M\d)"} $limits -> limit_supply_layer]} {
  error "check_floorplan: no routing layers in signoff/perlite.limits.toml"
}
set target_utilization 0.52
set target_aspect 1.3

# the placed design
read_db $placed_db
set block [ord::get_db_block]

# starting utilization, as the floorplan stage sized the L
set figures {}
foreach name {floorplan_cell_area floorplan_macro_area floorplan_l_area} {
  set property [odb::dbDoubleProperty_find $block $name]
  if {$property eq "NULL"} {
    error "check_floorplan: the database has no $name"
  }
  dict set figures $name [$property getValue]
}
set l_area [dict get $figures floorplan_l_area]
set start_utilization [expr {([dict get $figures floorplan_cell_area] + [dict get $figures floorplan_macro_area]) / $l_area}]
puts [format "utilization at the floorplan: %.1f%% of %.0f um2 of L" [expr {100 * $start_utilization}] $l_area]
if {abs($start_utilization - $target_utilization) > 0.01} {
  fail [format "starting utilization %.3f, target %.2f" $start_utilization $target_utilization]
}
if {$utilization != $target_utilization} {
  fail "flow/settings.tcl sets utilization $utilization, target $target_utilization"
}

set die [$block getDieArea]
set core [$block getCoreArea]
set corners [[$block getDieAreaPolygon] getPoints]

# outline: six corners, the north-east quarter notched out
if {[$corners size] != 7 && [$corners size] != 6} {
  fail "the die has [$corners size] corners, not an L"
}
set notch_x ""
for {set i 0} {$i < [$corners size]} {incr i} {
  set x [[$corners get $i] getX]
  set y [[$corners get $i] getY]
  if {$x > [$die xMin] && $x < [$die xMax] && $y > [$die yMin] && $y < [$die yMax]} {
    set notch_x $x
    set notch_y $y
  }
}
if {$notch_x eq ""} {
  fail "the die has no inner corner"
  set notch_x [$die xMax]
  set notch_y [$die yMax]
}
set aspect [expr {double([$die dx]) / [$die dy]}]
set notch_width [expr {double([$die xMax] - $notch_x) / [$die dx]}]
set notch_height [expr {double([$die yMax] - $notch_y) / [$die dy]}]
puts [format "outline: %.1f x %.1f um, aspect %.3f, notch %.3f x %.3f of the box" \
  [um [$die dx]] [um [$die dy]] $aspect $notch_width $notch_height]
if {abs($aspect - $target_aspect) > 0.05 * $target_aspect} {
  fail [format "aspect ratio %.3f, target %.2f" $aspect $target_aspect]
}
if {abs($notch_width - 0.5) > 0.02 || abs($notch_height - 0.5) > 0.02} {
  fail "the notch is not the north-east quarter"
}

# placed utilization, cells, taps and macros over the rows and macros; fill cells of a
# finished database are left out, since they only cover what the others leave free
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} {
    continue
  }
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "utilization after placement: %.1f%% (cells %.0f um2, macros %.0f um2, L %.0f um2)" \
  [expr {100 * ($cell_area + $macro_area) / $l_area}] $cell_area $macro_area $l_area]

# macros: orientation, halo, soft blockage in front of the pin edge, pin edge open
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set soft_blockages {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    lappend soft_blockages [$blockage getBBox]
  }
}
set halo_dbu [expr {round($macro_halo * 1000)}]
set keepout_dbu [expr {round(($macro_halo + $pin_keepout) * 1000)}]
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  set orientation [$inst getOrient]
  if {$orientation ni {R0 MX MY R180}} {
    fail "$name is turned ($orientation); the bit cells must keep their poly direction"
    continue
  }
  set halo [$inst getHalo]
  if {$halo eq "NULL" || [$halo xMin] < $halo_dbu || [$halo yMin] < $halo_dbu || [$halo xMax] < $halo_dbu || [$halo yMax] < $halo_dbu} {
    fail "$name has no halo of $macro_halo um"
  }
  set pins_east [expr {$orientation in {MY R180}}]
  set front_x [expr {$pins_east ? [$box xMax] + $keepout_dbu / 2 : [$box xMin] - $keepout_dbu / 2}]
  set covered 0
  foreach region $soft_blockages {
    if {$front_x > [$region xMin] && $front_x < [$region xMax] && [$region yMin] <= [$box yMin] && [$region yMax] >= [$box yMax]} {
      set covered 1
    }
  }
  if {!$covered} {
    fail "$name has no soft blockage in front of its pins"
  }
  foreach other $macros {
    set b [$other getBBox]
    if {$other ne $inst && $front_x > [$b xMin] - $halo_dbu && $front_x < [$b xMax] + $halo_dbu && [$b yMax] > [$box yMin] && [$b yMin] < [$box yMax]} {
      fail "$name faces [$other getName] with its pins"
    }
  }
}

# no cell inside a macro's halo
# Global placement leaves cells in the halos and the legalizer moves them out, so a global
# placement (GLOBAL_PLACEMENT=1) is not held to this rule.
if {[info exists ::env(GLOBAL_PLACEMENT)] && $::env(GLOBAL_PLACEMENT)} {
  puts "check_floorplan: a global placement, the macro halos are not judged"
} else {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
      continue
    }
    set cell [$inst getBBox]
    foreach macro $macros {
      set b [$macro getBBox]
      if {[$cell xMax] > [$b xMin] - $halo_dbu && [$cell xMin] < [$b xMax] + $halo_dbu && [$cell yMax] > [$b yMin] - $halo_dbu && [$cell yMin] < [$b yMax] + $halo_dbu} {
        fail "[$inst getName] lies in the halo of [$macro getName]"
      }
    }
  }
}

# pin sides
# key port and rst_n west below the notch, results east below the notch, the rest south in the west half
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[string match key_* $name] || $name eq "rst_n"} {
    set ok [expr {[$box xMin] == [$die xMin] && $y < $notch_y}]
  } elseif {[string match res_* $name]} {
    set ok [expr {[$box xMax] == [$die xMax] && $y < $notch_y}]
  } else {
    set ok [expr {[$box yMin] == [$die yMin] && $x < $notch_x}]
  }
  if {!$ok} {
    fail "port $name is on the wrong edge"
  }
  foreach pin [$bterm getBPins] {
    foreach shape [$pin getBoxes] {
      set layer [[$shape getTechLayer] getName]
      if {[string range $layer 1 end] > [string range $limit_signal_layer 1 end]} {
        fail "port $name is on $layer, above $limit_signal_layer"
      }
    }
  }
}
set key_ready [$block findBTerm key_ready]
set rst_n [$block findBTerm rst_n]
if {abs([[$key_ready getBBox] yMin] - [[$rst_n getBBox] yMin]) > 5000} {
  fail "rst_n is not beside key_ready"
}

# routing layers
# signals on M1 to the specification's top layer, supply up to its own top layer with its pins there
if {$top_signal_layer ne $limit_signal_layer} {
  fail "flow/settings.tcl routes signals up to $top_signal_layer, the specification to $limit_signal_layer"
}
if {[lindex [split $signal_layers -] 1] ne $limit_signal_layer || [lindex [split $clock_layers -] 1] ne $limit_signal_layer} {
  fail "flow/settings.tcl routes signals on $signal_layers and clocks on $clock_layers"
}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set top 0
  foreach wire [$net getSWires] {
    foreach shape [$wire getWires] {
      if {[$shape isVia]} {
        continue
      }
      set level [string range [[$shape getTechLayer] getName] 1 end]
      set top [expr {max($top, $level)}]
    }
  }
  if {"M$top" ne $limit_supply_layer} {
    fail "$net_name reaches M$top, the specification's supply layer is $limit_supply_layer"
  }
  set pin_layers {}
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach shape [$pin getBoxes] {
        lappend pin_layers [[$shape getTechLayer] getName]
      }
    }
  }
  if {[lsort -unique $pin_layers] ne $limit_supply_layer} {
    fail "$net_name has pins on [lsort -unique $pin_layers]"
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$net getSWires]] > 0} {
    fail "signal net [$net getName] has special wires"
  }
}

# scan chains
# each scan_in reaches a chain of scan flops through buffers only, each flop's QN the next SI, and
# the last QN its scan_out. chains 0 to 6 hold the clk flops, balanced, and chain 7 the aclk flops.
proc follow_buffers {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[regexp {^(BUF|HB)} [$master getName]]} {
      set output [[$iterm getInst] findITerm Y]
      set pins [concat $pins [follow_buffers [$output getNet]]]
    } else {
      lappend pins $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend pins $bterm
    }
  }
  return $pins
}

proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set source [$driver getInst]
    if {[regexp {^ICG} [[$source getMaster] getName]]} {
      set net [[$source findITerm CLK] getNet]
    } else {
      set net [[$source findITerm A] getNet]
    }
  }
  return none
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] ne "NULL"} {
    incr scan_flops
  } elseif {[[$inst getMaster] isSequential] && [[$inst getMaster] getType] eq "CORE" && ![regexp {^ICG} [[$inst getMaster] getName]]} {
    fail "[$inst getName] is not a scan flop"
  }
}

# nets that carry scan_en
set enable_nets [list [[$block findBTerm scan_en] getNet]]
for {set i 0} {$i < [llength $enable_nets]} {incr i} {
  foreach iterm [[lindex $enable_nets $i] getITerms] {
    if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
      lappend enable_nets [[[$iterm getInst] findITerm Y] getNet]
    }
  }
}

set chained 0
set clk_lengths {}
for {set chain 0} {$chain < 8} {incr chain} {
  set pins [follow_buffers [[$block findBTerm "scan_in\[$chain\]"] getNet]]
  set length 0
  set clocks {}
  while {1} {
    set next {}
    foreach pin $pins {
      if {[string match *BTerm* $pin]} {
        lappend next $pin
      } elseif {[[$pin getMTerm] getName] eq "SI"} {
        lappend next $pin
      }
    }
    if {[llength $next] != 1} {
      fail "scan chain $chain breaks after $length flops"
      break
    }
    if {[string match *BTerm* $next]} {
      if {[$next getName] ne "scan_out\[$chain\]"} {
        fail "scan chain $chain ends on [$next getName]"
      }
      break
    }
    set flop [$next getInst]
    if {[lsearch -exact $enable_nets [[$flop findITerm SE] getNet]] < 0} {
      fail "[$flop getName] has SE off scan_en"
    }
    lappend clocks [clock_port $flop]
    incr length
    set pins [follow_buffers [[$flop findITerm QN] getNet]]
  }
  incr chained $length
  set clocks [lsort -unique $clocks]
  set wanted [expr {$chain == 7 ? "s_axi_aclk" : "clk"}]
  if {$clocks ne $wanted} {
    fail "scan chain $chain is clocked by $clocks, not $wanted"
  }
  if {$chain < 7} {
    lappend clk_lengths $length
  }
  puts "scan chain $chain: $length flops on $clocks"
}
if {$chained != $scan_flops} {
  fail "$chained of $scan_flops scan flops are on the chains"
}
if {[tcl::mathfunc::max {*}$clk_lengths] - [tcl::mathfunc::min {*}$clk_lengths] > 1} {
  fail "the clk chains are not balanced: $clk_lengths"
}

if {[llength $failures] > 0} {
  error "check_floorplan: [llength $failures] failures"
}
puts "check_floorplan: passed"
