source flow/settings.tcl

read_lef $tech_lef
foreach tag $threshold_tags {
  read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
read_lef $::env(HANDOFF_LEF)
set db [ord::get_db]
set master [$db findMaster perlite]
if {$master eq "NULL"} {
  error "check_lef: $::env(HANDOFF_LEF) holds no macro perlite"
}
set scale [$db getDbuPerMicron]

# outline from the block's def
set def_file [open $::env(HANDOFF_DEF)]
set def_scale ""
set outline {}
while {[gets $def_file line] >= 0} {
  regexp {UNITS DISTANCE MICRONS (\d+)} $line -> def_scale
  if {[regexp {^\s*DIEAREA} $line]} {
    foreach {- x y} [regexp -all -inline {\(\s*(-?\d+)\s+(-?\d+)\s*\)} $line] {
      lappend outline [expr {$x * $scale / $def_scale}] [expr {$y * $scale / $def_scale}]
    }
    break
  }
}
close $def_file
if {[llength $outline] < 12} {
  error "check_lef: no L-shaped DIEAREA in $::env(HANDOFF_DEF)"
}

# the L and its notch as rectangles, cut at every corner's height
set xs {}
set ys {}
foreach {x y} $outline {
  lappend xs $x
  lappend ys $y
}
set xs [lsort -integer -unique $xs]
set ys [lsort -integer -unique $ys]
set count [expr {[llength $outline] / 2}]
set vertical {}
for {set i 0} {$i < $count} {incr i} {
  set j [expr {($i + 1) % $count}]
  lassign [lrange $outline [expr {2 * $i}] [expr {2 * $i + 1}]] xa ya
  lassign [lrange $outline [expr {2 * $j}] [expr {2 * $j + 1}]] xb yb
  if {$xa == $xb} {
    lappend vertical [list $xa [expr {min($ya, $yb)}] [expr {max($ya, $yb)}]]
  }
}
set inside {}
set notch {}
foreach y0 [lrange $ys 0 end-1] y1 [lrange $ys 1 end] {
  set middle [expr {($y0 + $y1) / 2.0}]
  set crossings {}
  foreach edge $vertical {
    lassign $edge x low high
    if {$low < $middle && $middle < $high} {
      lappend crossings $x
    }
  }
  set bounds [concat [lindex $xs 0] [lsort -integer $crossings] [lindex $xs end]]
  foreach {a b} [lrange $bounds 1 end-1] {
    lappend inside [list $a $y0 $b $y1]
  }
  foreach {a b} $bounds {
    if {$b > $a} {
      lappend notch [list $a $y0 $b $y1]
    }
  }
}
if {![llength $notch]} {
  error "check_lef: the outline has no notch"
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {min($ax1, $bx1) > max($ax0, $bx0) && min($ay1, $by1) > max($ay0, $by0)}]
}

proc microns {box} {
  return [lmap value $box {format %.3f [expr {$value / double($::scale)}]}]
}

# every shape of the block by layer
set shapes {}
foreach box [$master getObstructions] {
  dict lappend shapes [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach term [$master getMTerms] {
  foreach pin [$term getMPins] {
    foreach box [$pin getGeometry] {
      dict lappend shapes [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}

set failures 0

# no block shape in the notch
foreach layer [[$db getTech] getLayers] {
  set name [$layer getName]
  if {![dict exists $shapes $name]} {
    continue
  }
  set hits 0
  foreach box [dict get $shapes $name] {
    foreach cut $notch {
      if {[overlaps $box $cut]} {
        if {$hits == 0} {
          puts "FAIL $name: [microns $box] lies in the notch [microns $cut]"
        }
        incr hits
      }
    }
  }
  if {$hits} {
    puts "FAIL $name: $hits shapes in the notch"
    incr failures
  }
}

# a cell in the middle of each notch rectangle
set cell [$db findMaster BUFx2_ASAP7_75t_R]
foreach cut $notch {
  lassign $cut x0 y0 x1 y1
  set left [expr {($x0 + $x1) / 2}]
  set bottom [expr {($y0 + $y1) / 2}]
  set placed [list $left $bottom [expr {$left + [$cell getWidth]}] [expr {$bottom + [$cell getHeight]}]]
  foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
    if {![dict exists $shapes $layer]} {
      continue
    }
    foreach box [dict get $shapes $layer] {
      if {[overlaps $box $placed]} {
        puts "FAIL a [$cell getName] at [microns $placed] overlaps the block on $layer at [microns $box]"
        incr failures
        break
      }
    }
  }
}

# signal layers obstructed over the whole L, sampled every micron
# boxes are binned 10 um apart, so that an abstract with thousands of boxes is read quickly
regexp {M(\d+)-M(\d+)} $signal_layers -> bottom top
set step $scale
set bin [expr {10 * $scale}]
for {set level $bottom} {$level <= $top} {incr level} {
  set bins {}
  if {[dict exists $shapes M$level]} {
    foreach box [dict get $shapes M$level] {
      lassign $box bx0 by0 bx1 by1
      for {set i [expr {$bx0 / $bin}]} {$i <= $bx1 / $bin} {incr i} {
        for {set j [expr {$by0 / $bin}]} {$j <= $by1 / $bin} {incr j} {
          dict lappend bins $i,$j $box
        }
      }
    }
  }
  set open 0
  set points 0
  foreach part $inside {
    lassign $part x0 y0 x1 y1
    for {set x [expr {$x0 + $step / 2}]} {$x < $x1} {incr x $step} {
      for {set y [expr {$y0 + $step / 2}]} {$y < $y1} {incr y $step} {
        incr points
        set key [expr {$x / $bin}],[expr {$y / $bin}]
        set covered 0
        if {[dict exists $bins $key]} {
          foreach box [dict get $bins $key] {
            lassign $box bx0 by0 bx1 by1
            if {$bx0 <= $x && $x <= $bx1 && $by0 <= $y && $y <= $by1} {
              set covered 1
              break
            }
          }
        }
        if {!$covered} {
          incr open
        }
      }
    }
  }
  if {$open} {
    puts "FAIL M$level: $open of $points points of the L have no obstruction"
    incr failures
  } else {
    puts "M$level: $points points of the L obstructed"
  }
}

# a route between two cells at opposite corners of each notch rectangle
set netlist "module notch_route ();\n  perlite u_perlite ();\n"
for {set index 0} {$index < [llength $notch]} {incr index} {
  append netlist "  wire probe_$index;\n"
  append netlist "  [$cell getName] source_$index (.Y(probe_$index));\n"
  append netlist "  [$cell getName] sink_$index (.A(probe_$index));\n"
}
append netlist "endmodule\n"
set netlist_file [file tempfile netlist_path .v]
puts $netlist_file $netlist
close $netlist_file
read_verilog $netlist_path
file delete $netlist_path
link_design notch_route

set block [ord::get_db_block]
set perlite [$block findInst u_perlite]
$perlite setLocation 0 0
$perlite setPlacementStatus FIRM
set site_width [[$cell getSite] getWidth]
set row_height [[$cell getSite] getHeight]
set margin [expr {2 * $scale}]
set index 0
foreach cut $notch {
  lassign $cut x0 y0 x1 y1
  foreach {name x y} [list source [expr {$x0 + $margin}] [expr {$y0 + $margin}] \
    sink [expr {$x1 - $margin}] [expr {$y1 - $margin}]] {
    set inst [$block findInst ${name}_$index]
    $inst setLocation [expr {$x / $site_width * $site_width}] [expr {$y / $row_height * $row_height}]
    $inst setPlacementStatus FIRM
  }
  incr index
}
lassign [list 0 0 [$master getWidth] [$master getHeight]] die_x0 die_y0 die_x1 die_y1
initialize_floorplan -die_area [microns [list $die_x0 $die_y0 $die_x1 $die_y1]] \
  -core_area [microns [list $die_x0 $die_y0 $die_x1 $die_y1]] -site $site
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $global_route_layers
if {[catch {global_route} message]} {
  puts "FAIL global route between cells in the notch: $message"
  incr failures
} else {
  close [file tempfile drc_report .rpt]
  detailed_route -droute_end_iter 5 -output_drc $drc_report
  set violations [regexp -all {violation type} [read [open $drc_report]]]
  file delete $drc_report
  if {$violations} {
    puts "FAIL $violations routing violations between cells in the notch"
    incr failures
  }
  foreach net [$block getNets] {
    if {[$net getWire] eq "NULL"} {
      puts "FAIL [$net getName] has no wire"
      incr failures
    } else {
      puts "[$net getName]: routed in the notch"
    }
  }
}

puts "check_lef: notch [join [lmap cut $notch {microns $cut}] {, }], [$master getName] [microns [list 0 0 [$master getWidth] [$master getHeight]]]"
if {$failures} {
  error "check_lef: $failures failures in $::env(HANDOFF_LEF)"
}
puts "check_lef: the notch is free on every layer and the L is obstructed on $signal_layers"
