source flow/settings.tcl

read_db $flow_dir/2_3_macros.odb
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

set die [$block getDieArea]
set die_x1 [um [$die xMax]]
set die_y1 [um [$die yMax]]
set core [$block getCoreArea]
set corners [[$block getDieAreaPolygon] getPoints]
for {set i 0} {$i < [$corners size]} {incr i} {
  set x [um [[$corners get $i] getX]]
  set y [um [[$corners get $i] getY]]
  if {$x > 0 && $x < $die_x1 && $y > 0 && $y < $die_y1} {
    set notch_x $x
    set notch_y $y
  }
}

# edge spans left free by the macros
set west_top [expr {$notch_y - $pin_edge_margin}]
set south_right [expr {$notch_x - $pin_edge_margin}]
set east_bottom $pin_edge_margin
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box yMin] <= [$core yMin] + $micron} {
    set south_right [expr {min($south_right, [um [$box xMin]] - $pin_edge_margin)}]
  }
  if {[$box xMax] >= [$core xMax] - $micron} {
    set east_bottom [expr {max($east_bottom, [um [$box yMax]] + $macro_halo + $pin_keepout)}]
  }
}

# ports by interface
# buses run in bit order; every port must fall in exactly one group.
proc port_order {name} {
  if {[regexp {^(.*)\[(\d+)\]$} $name -> base bit]} {
    return [format "%s %05d" $base $bit]
  }
  return "$name 00000"
}
proc ports_matching {patterns} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend found [list [port_order $name] $name]
        break
      }
    }
  }
  set names {}
  foreach item [lsort -index 0 $found] {
    lappend names [lindex $item 1]
  }
  return $names
}
set west [concat [ports_matching {key_data*}] [ports_matching {key_tag*}] \
  [ports_matching {key_valid key_ready rst_n}]]
set east [ports_matching {res_*}]
set south [concat [ports_matching {scan_*}] [ports_matching {clk s_axi_aclk s_axi_aresetn}] \
  [ports_matching {s_axi_aw*}] [ports_matching {s_axi_w*}] [ports_matching {s_axi_b*}] \
  [ports_matching {s_axi_arvalid s_axi_arready s_axi_araddr* s_axi_arprot*}] [ports_matching {s_axi_r*}]]
set grouped [concat $west $east $south]
if {[llength $grouped] != [llength [lsort -unique $grouped]]} {
  error "pins: a port falls in two groups"
}
if {[llength $grouped] != [llength [$block getBTerms]]} {
  error "pins: [expr {[llength [$block getBTerms]] - [llength $grouped]}] ports have no edge"
}

# even spread along an edge, on the layer's tracks
# M4 tracks start at 0.012 um with a 0.048 um pitch in y, and M5 tracks likewise in x.
proc spread {names layer edge from to} {
  global die_x1
  set count [llength $names]
  set step [expr {($to - $from) / $count}]
  if {$step < 0.192} {
    error "pins: $count pins do not fit in [expr {$to - $from}] um of the $edge edge"
  }
  set index 0
  foreach name $names {
    set along [expr {$from + ($index + 0.5) * $step}]
    set along [expr {0.012 + round(($along - 0.012) / 0.048) * 0.048}]
    switch $edge {
      west { set location [list 0 $along] }
      east { set location [list $die_x1 $along] }
      south { set location [list $along 0] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary -placed_status
    incr index
  }
}

# each pin is moved onto its track; one line each is noise
suppress_message PPL 70

spread $west $pin_layer_side west $pin_edge_margin $west_top
spread $east $pin_layer_side east $east_bottom [expr {$notch_y - $pin_edge_margin}]
spread $south $pin_layer_south south $pin_edge_margin $south_right

puts [format "pins: west %d in %.1f um, east %d in %.1f um, south %d in %.1f um" \
  [llength $west] [expr {$west_top - $pin_edge_margin}] \
  [llength $east] [expr {$notch_y - $pin_edge_margin - $east_bottom}] \
  [llength $south] [expr {$south_right - $pin_edge_margin}]]
write_db $flow_dir/2_4_pins.odb
