set input_db [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "3_3_placed"}]
source flow/load.tcl

set block [ord::get_db_block]
set failures {}

# constraints reach every endpoint
# scan inputs stay open until the chains are stitched after global placement, and only those
# are let through.
set open_scan_inputs {}
foreach inst [$block getInsts] {
  set iterm [$inst findITerm SI]
  if {$iterm ne "NULL" && [$iterm getNet] eq "NULL"} {
    dict set open_scan_inputs "[string map {\\ {}} [$inst getName]]/SI" 1
  }
}
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
set setup_messages [utl::teeStringEnd]
foreach line [split $setup_messages "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string match "Warning: There * unconstrained endpoints." $line]} {
    continue
  }
  if {![dict exists $open_scan_inputs $line]} {
    lappend failures "check_setup: $line"
  }
}
puts "flow check: [dict size $open_scan_inputs] scan inputs are not stitched yet"

# legal macros
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set die [$block getDieArea]
set corners [[$block getDieAreaPolygon] getPoints]
for {set i 0} {$i < [$corners size]} {incr i} {
  set x [[$corners get $i] getX]
  set y [[$corners get $i] getY]
  if {$x > [$die xMin] && $x < [$die xMax] && $y > [$die yMin] && $y < [$die yMax]} {
    set notch_x $x
    set notch_y $y
  }
}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getOrient] ni {R0 MX MY R180}} {
    lappend failures "$name is turned ([$inst getOrient])"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "$name is not fixed ([$inst getPlacementStatus])"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    lappend failures "$name is off the manufacturing grid"
  }
  set inside_box [expr {[$box xMin] >= [$die xMin] && [$box yMin] >= [$die yMin] && [$box xMax] <= [$die xMax] && [$box yMax] <= [$die yMax]}]
  set in_notch [expr {[$box xMax] > $notch_x && [$box yMax] > $notch_y}]
  if {!$inside_box || $in_notch} {
    lappend failures "$name lies outside the die"
  }
  foreach other $macros {
    if {$other eq $inst} {
      continue
    }
    set b [$other getBBox]
    if {[$box xMax] > [$b xMin] && [$b xMax] > [$box xMin] && [$box yMax] > [$b yMin] && [$b yMax] > [$box yMin]} {
      lappend failures "$name overlaps [$other getName]"
    }
  }
}
set lanes {}
foreach inst $macros {
  if {[regexp {g_lane\\?\[(\d+)\\?\]} [$inst getName] -> lane]} {
    dict incr lanes $lane
  }
}
if {[llength $macros] != 5 * [dict size $lanes]} {
  lappend failures "[llength $macros] macros found in [dict size $lanes] lanes, 5 expected in each"
}

# supply pins
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      incr unconnected
    }
  }
}
if {$unconnected > 0} {
  lappend failures "$unconnected supply pins are on no net"
}

# Before detailed placement the cells sit off the rows and reach no rail, so on a global
# placement (GLOBAL_PLACEMENT=1) only the grid, the macros and the fixed cells are held to it.
set grid_options {}
if {[info exists ::env(GLOBAL_PLACEMENT)] && $::env(GLOBAL_PLACEMENT)} {
  set grid_options -floorplanning
  puts "flow check: $input_db is a global placement, its cells' rail contacts are not judged"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net {*}$grid_options} message]} {
    lappend failures "$net: $message"
  }
}

foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures] > 0} {
  error "flow check: [llength $failures] failures"
}
puts "flow check: passed"
