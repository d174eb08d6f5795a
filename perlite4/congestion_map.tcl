source flow/settings.tcl
read_db $flow_dir/5_1_global_route.odb
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# routing demand from the global route's guides, on tiles of the power strap pitch
# A net takes one track in each tile that its guides cross on a layer, and a tile's capacity is
# its tracks on that layer less the global route's adjustment.
set tile [expr {round($strap_pitch * $micron)}]
set die [$block getDieArea]
set columns [expr {([$die xMax] + $tile - 1) / $tile}]
set rows [expr {([$die yMax] + $tile - 1) / $tile}]
set tech [ord::get_db_tech]
set demand [dict create]
set guides 0
foreach net [$block getNets] {
  set seen [dict create]
  foreach guide [$net getGuides] {
    incr guides
    set layer [[$guide getLayer] getName]
    set box [$guide getBox]
    set x0 [expr {[$box xMin] / $tile}]
    set x1 [expr {([$box xMax] - 1) / $tile}]
    set y0 [expr {[$box yMin] / $tile}]
    set y1 [expr {([$box yMax] - 1) / $tile}]
    for {set x $x0} {$x <= $x1} {incr x} {
      for {set y $y0} {$y <= $y1} {incr y} {
        if {![dict exists $seen "$layer $x $y"]} {
          dict set seen "$layer $x $y" 1
          dict incr demand "$layer $x $y"
        }
      }
    }
  }
}
if {$guides == 0} {
  error "congestion_map: 5_1_global_route.odb holds no route guides"
}
set out [open $flow_dir/5_1_congestion.csv w]
puts $out "layer,column,row,nets,capacity"
foreach {layer adjustment} $global_route_adjustments {
  set pitch [[$tech findLayer $layer] getPitch]
  set capacity [expr {$tile / double($pitch) * (1.0 - $adjustment)}]
  for {set x 0} {$x < $columns} {incr x} {
    for {set y 0} {$y < $rows} {incr y} {
      set count [expr {[dict exists $demand "$layer $x $y"] ? [dict get $demand "$layer $x $y"] : 0}]
      puts $out "$layer,$x,$y,$count,[format %.1f $capacity]"
    }
  }
}
close $out
puts "congestion_map: $guides guides on $columns x $rows tiles of [expr {$tile / double($micron)}] um"
