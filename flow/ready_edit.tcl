# AXI ready mend of revision 1.2 as point edits on revision 1.1's routed database
# Each of the three ready flops gets an AND gate at its D pin with the buffered rst_n net whose
# driver stands nearest them. The new cells are placed beside their flops, with every other cell
# locked, in room taken from the fill.
set input_db [expr {[info exists ::env(READY_EDIT_INPUT)] ? $::env(READY_EDIT_INPUT) : "../flow11/6_final"}]
source flow/load.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[$db getTech] getDbUnitsPerMicron]
file mkdir $flow_dir/reports

global_route -start_incremental
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# ready flops
# A register keeps its RTL name with the suffix of its flop type, and its D pin takes the
# register's next value.
set ready_flops {}
foreach register {s_axi_awready s_axi_wready s_axi_arready} {
  set found {}
  foreach inst [$block getInsts] {
    if {[string match "u_axi_front.$register\$*" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1 || [[lindex $found 0] findITerm D] eq "NULL"} {
    error "ready_edit: no single flop with a D pin for u_axi_front.$register"
  }
  dict set ready_flops $register [lindex $found 0]
}

# core reset near the ready flops
# The buffered reset tree is searched through its non-inverting buffers for the net whose
# driver stands nearest the flops.
set x 0
set y 0
dict for {register inst} $ready_flops {
  lassign [$inst getLocation] px py
  incr x $px
  incr y $py
}
set ready_x [expr {$x / 3}]
set ready_y [expr {$y / 3}]
set reset_frontier [list [[$block findBTerm rst_n] getNet]]
set reset_best ""
set reset_distance ""
while {[llength $reset_frontier] > 0} {
  set next {}
  foreach net $reset_frontier {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        continue
      }
      set out [[$inst findITerm Y] getNet]
      if {$out eq "NULL"} {
        continue
      }
      lassign [$inst getLocation] px py
      set distance [expr {abs($px - $ready_x) + abs($py - $ready_y)}]
      if {$reset_best eq "" || $distance < $reset_distance} {
        set reset_best $out
        set reset_distance $distance
      }
      lappend next $out
    }
  }
  set reset_frontier $next
}
if {$reset_best eq ""} {
  error "ready_edit: no buffered rst_n net found"
}
puts "ready_edit: rst_n taken from [$reset_best getName], [expr {$reset_distance / $dbu}] um from the ready flops"

# one gate at each D pin
# A net is named after its driver with _y, since Verilog keeps nets and cells in one name space.
set new_cells {}
dict for {register flop} $ready_flops {
  set name ready_${register}
  set d_pin [$flop findITerm D]
  set old [$d_pin getNet]
  $d_pin disconnect
  set net [odb::dbNet_create $block ${name}_y]
  $d_pin connect $net
  set inst [odb::dbInst_create $block [$db findMaster AND2x2_ASAP7_75t_L] $name]
  if {$net eq "NULL" || $inst eq "NULL"} {
    error "ready_edit: cannot create $name"
  }
  [$inst findITerm A] connect $old
  [$inst findITerm B] connect $reset_best
  [$inst findITerm Y] connect $net
  $inst setLocation {*}[$flop getLocation]
  $inst setPlacementStatus PLACED
  lappend new_cells $inst
}
puts "ready_edit: [llength $new_cells] new cells"

# fill out of the new cells' way
# Fill is taken out over the box of the new cells' first places, two rows wider all round.
set first_places {}
set xs {}
set ys {}
foreach inst $new_cells {
  dict set first_places [$inst getName] [$inst getLocation]
  lassign [$inst getLocation] px py
  lappend xs $px
  lappend ys $py
}
set margin [expr {int(2.16 * $dbu)}]
set x1 [expr {[tcl::mathfunc::min {*}$xs] - $margin}]
set y1 [expr {[tcl::mathfunc::min {*}$ys] - $margin}]
set x2 [expr {[tcl::mathfunc::max {*}$xs] + $margin}]
set y2 [expr {[tcl::mathfunc::max {*}$ys] + $margin}]
set fill_removed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
    continue
  }
  lassign [$inst getLocation] px py
  if {$px >= $x1 && $px <= $x2 && $py >= $y1 && $py <= $y2} {
    odb::dbInst_destroy $inst
    incr fill_removed
  }
}
puts "ready_edit: $fill_removed fill cells taken out"

# legalize the new cells alone
set locked {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $new_cells $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# every start cell but fill stands as it stood
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && [dict get $cells_before $name] ne
      [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    incr moved
    puts "ready_edit: $name moved"
  }
}
if {$moved > 0} {
  error "ready_edit: $moved start cells moved"
}
set displacement 0
foreach inst $new_cells {
  lassign [$inst getLocation] px py
  lassign [dict get $first_places [$inst getName]] fx fy
  set displacement [expr {max($displacement, abs($px - $fx) + abs($py - $fy))}]
}
puts "ready_edit: new cells placed at most [expr {double($displacement) / $dbu}] um from their first places"

# nets opened for the route: every net on a new cell
set opened {}
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set opened [$net getName] $net
    }
  }
}
dict for {name net} $opened {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $flow_dir/reports/congestion_ready_edit.rpt
set out [open $flow_dir/reports/ready_opened_nets.txt w]
puts $out [join [lsort [dict keys $opened]] "\n"]
close $out
set out [open $flow_dir/reports/ready_new_cells.txt w]
foreach inst $new_cells {
  lassign [$inst getLocation] px py
  puts $out "[$inst getName] [[$inst getMaster] getName] [expr {double($px) / $dbu}] [expr {double($py) / $dbu}]"
}
close $out
puts "ready_edit: [dict size $opened] nets opened"

write_db $flow_dir/6_1_ready_edit.odb
