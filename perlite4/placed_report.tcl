source flow/settings.tcl
set input_db [expr {[info exists ::env(REPORT_DB)] ? $::env(REPORT_DB) : "3_3_placed"}]
source flow/load.tcl
estimate_parasitics -placement
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

proc unit_of {name} {
  set name [string map {\\ {}} $name]
  if {[regexp {^(g_lane\[\d+\]\.u_\w+)} $name -> unit]} {
    return $unit
  }
  if {[regexp {^(u_\w+)} $name -> unit]} {
    return $unit
  }
  return top
}

proc place_of {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL"} {
    set box [[lindex [[$::block findBTerm [get_full_name $pin]] getBPins] 0] getBBox]
  } else {
    set box [[$iterm getInst] getBBox]
  }
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::micron}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::micron}]]
}

# worst register path of each pair of units
set paths [find_timing_paths -path_delay max -group_path_count 20000 -endpoint_path_count 1 -sort_by_slack]
set worst {}
foreach path $paths {
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set pair "[unit_of [get_full_name $start]] -> [unit_of [get_full_name $end]]"
  if {![dict exists $worst $pair]} {
    set from [place_of $start]
    set to [place_of $end]
    set hop [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]
    dict set worst $pair [list [expr {[$path slack] * 1e12}] [get_full_name $start] [get_full_name $end] $hop]
  }
}
puts "placed_report: worst path of each pair of units ([llength $paths] endpoints read)"
set rows {}
dict for {pair figures} $worst {
  lappend rows [list $pair {*}$figures]
}
foreach row [lsort -real -index 1 $rows] {
  lassign $row pair slack start end hop
  puts [format "%-58s %8.1f ps  %6.1f um  %s -> %s" $pair $slack $hop $start $end]
}

# unit centres, from the registers and macros whose names keep their unit
set counts {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match {*$_*} $name] && ![[$inst getMaster] isBlock]} {
    continue
  }
  set unit [unit_of $name]
  set box [$inst getBBox]
  dict incr counts $unit
  dict incr sum_x $unit [expr {([$box xMin] + [$box xMax]) / 2}]
  dict incr sum_y $unit [expr {([$box yMin] + [$box yMax]) / 2}]
}
puts "placed_report: unit centres"
foreach unit [lsort [dict keys $counts]] {
  set count [dict get $counts $unit]
  puts [format "%-30s %6d registers and macros  x %6.1f  y %6.1f" $unit $count \
    [expr {[dict get $sum_x $unit] / double($count) / $micron}] [expr {[dict get $sum_y $unit] / double($count) / $micron}]]
}

# hops of each lane: key store to the lane, and the lane's results to the scheduler
puts "placed_report: lane hops"
set lane_count [llength [get_cells -quiet {g_lane[*].u_lane_back.u_way0_key.u_macro}]]
for {set lane 0} {$lane < $lane_count} {incr lane} {
  foreach {label from to} [list "key store -> lane $lane" "u_key_store.*" "g_lane\[$lane\].*" \
                               "lane $lane back -> scheduler" "g_lane\[$lane\].u_lane_back.*" "u_scheduler.*"] {
    set path [lindex [find_timing_paths -path_delay max -from [get_cells $from] -to [get_cells $to] -sort_by_slack] 0]
    if {$path eq ""} {
      puts [format "%-32s no path" $label]
      continue
    }
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    set a [place_of $start]
    set b [place_of $end]
    set hop [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
    puts [format "%-32s %8.1f ps  %6.1f um  %s -> %s" $label [expr {[$path slack] * 1e12}] $hop [get_full_name $start] [get_full_name $end]]
  }
}
