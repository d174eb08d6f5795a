source flow/settings.tcl

read_db $flow_dir/2_1_scan.odb
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# areas after scan
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($micron * $micron)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# outline
set x0 $core_margin
set y0 $core_margin
set x1 [expr {$x0 + $core_width}]
set y1 [expr {$y0 + $core_height}]
set xn [expr {$x1 - $notch_width}]
set yn [expr {$y1 - $notch_height}]
set core [list $x0 $y0 $x1 $y0 $x1 $yn $xn $yn $xn $y1 $x0 $y1]

set die_x1 [expr {$x1 + $core_margin}]
set die_y1 [expr {$y1 + $core_margin}]
set die_xn [expr {$xn + $core_margin}]
set die_yn [expr {$yn + $core_margin}]
set die [list 0 0 $die_x1 0 $die_x1 $die_yn $die_xn $die_yn $die_xn $die_y1 0 $die_y1]

initialize_floorplan -die_area $die -core_area $core -site $site
source $platform/openRoad/make_tracks.tcl

set l_area [expr {$core_width * $core_height - $notch_width * $notch_height}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2" $cell_area $macro_area]
puts [format "floorplan: box %.3f x %.3f um, notch %.3f x %.3f um, L %.1f um2, utilization %.3f" \
  $core_width $core_height $notch_width $notch_height $l_area [expr {($cell_area + $macro_area) / $l_area}]]
puts "floorplan: die corners [join [lmap value $die {format %.3f $value}] { }]"

# figures kept for the floorplan check
odb::dbDoubleProperty_create $block floorplan_cell_area $cell_area
odb::dbDoubleProperty_create $block floorplan_macro_area $macro_area
odb::dbDoubleProperty_create $block floorplan_l_area $l_area

write_db $flow_dir/2_2_floorplan.odb
