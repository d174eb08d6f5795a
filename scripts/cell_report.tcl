source flow/settings.tcl

set final_db [expr {[info exists ::env(FINAL_DB)] ? $::env(FINAL_DB) : "$flow_dir/6_final.odb"}]
read_db $final_db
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

if {[llength $failures] > 0} {
  error "cell report: [llength $failures] failures"
}
