set input_db 4_1_cts
source flow/load.tcl
set db [ord::get_db]
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

source flow/scan_domains.tcl

# scan hold at the fast corner
# The flow's constraints leave scan_en free, so every SI pin is timed as in shift.
proc scan_hold {} {
  set misses 0
  set worst inf
  foreach inst $::flops {
    set slack [get_property [get_pins "[$inst getName]/SI"] slack_min]
    set worst [expr {min($worst, $slack)}]
    if {$slack < 0} {
      incr misses
      lappend ::scan_misses [$inst getName]
    }
  }
  return [list $misses $worst]
}
lassign [scan_hold] misses worst
puts [format "scan_restitch: before, %d SI hold misses, worst %.1f ps" $misses $worst]

# clock leaves
# A leaf is the net on a flop's clock pin. Its arrival is the mean of its flops' early arrivals
# at the fast corner, where hold is decided.
proc early_arrival {pin} {
  set vertex [lindex [[sta::get_port_pin_error pin $pin] vertices] 0]
  set found {}
  set paths [$vertex path_iterator rise min]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ fast \S+ \S+ \^ \(clock prop\)} [$path tag]]} {
      lappend found [expr {[$path arrival] * 1e12}]
    }
  }
  $paths finish
  if {![llength $found]} {
    error "scan_restitch: no clock arrival at [get_full_name $pin]"
  }
  return [tcl::mathfunc::min {*}$found]
}

sta::worst_slack_cmd min
set leaf_of {}
set leaf_flops {}
set leaf_sum {}
foreach inst $flops {
  set leaf [[[$inst findITerm CLK] getNet] getName]
  set pin [get_pins "[$inst getName]/CLK"]
  dict set leaf_of $inst $leaf
  dict lappend leaf_flops $leaf $inst
  if {![dict exists $leaf_sum $leaf]} {
    dict set leaf_sum $leaf 0.0
  }
  dict set leaf_sum $leaf [expr {[dict get $leaf_sum $leaf] + [early_arrival $pin]}]
}
set leaf_arrival {}
dict for {leaf insts} $leaf_flops {
  dict set leaf_arrival $leaf [expr {[dict get $leaf_sum $leaf] / [llength $insts]}]
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc leaf_center {insts} {
  set x 0.0
  set y 0.0
  foreach inst $insts {
    lassign [center $inst] inst_x inst_y
    set x [expr {$x + $inst_x}]
    set y [expr {$y + $inst_y}]
  }
  return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

# leaves in a serpentine of horizontal bands over their centers
proc leaf_order {leaves} {
  set centers {}
  foreach leaf $leaves {
    dict set centers $leaf [leaf_center [dict get $::leaf_flops $leaf]]
  }
  set ys [lmap leaf $leaves {lindex [dict get $centers $leaf] 1}]
  set xs [lmap leaf $leaves {lindex [dict get $centers $leaf] 0}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set band [expr {max(1.0, sqrt(3.0 * $width * $height / [llength $leaves]))}]
  set y_min [tcl::mathfunc::min {*}$ys]
  set keyed {}
  foreach leaf $leaves {
    lassign [dict get $centers $leaf] x y
    set row [expr {int(($y - $y_min) / $band)}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $leaf]
  }
  return [lmap item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {lindex $item 2}]
}

# flops of one leaf, nearest first from a start point
proc nearest_path {insts x y} {
  set left $insts
  set path {}
  while {[llength $left]} {
    set best 0
    set best_distance inf
    set index 0
    foreach inst $left {
      lassign [center $inst] inst_x inst_y
      set distance [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set inst [lindex $left $best]
    lappend path $inst
    set left [lreplace $left $best $best]
    lassign [center $inst] x y
  }
  return $path
}

# chains
# The leaves of each clock are cut, in their serpentine order, into runs of balanced length:
# seven chains on clk and one on aclk, as before the tree. Within a chain the leaves follow
# from the latest clock arrival to the earliest, so that every link between leaves launches
# no earlier than it captures, and the flops of a leaf follow each other.
set clk_leaves {}
set aclk_leaves {}
dict for {leaf insts} $leaf_flops {
  if {[dict get $domain [lindex $insts 0]] eq "clk"} {
    lappend clk_leaves $leaf
  } else {
    lappend aclk_leaves $leaf
  }
  foreach inst $insts {
    if {[dict get $domain $inst] ne [dict get $domain [lindex $insts 0]]} {
      error "scan_restitch: leaf $leaf holds flops of both clocks"
    }
  }
}
set clk_order {}
foreach leaf [leaf_order $clk_leaves] {
  lappend clk_order {*}[dict get $leaf_flops $leaf]
}
set count [llength $clk_order]
set groups {}
set first 0
for {set k 0} {$k < 7} {incr k} {
  set length [expr {$count / 7 + ($k < $count % 7)}]
  lappend groups [lrange $clk_order $first [expr {$first + $length - 1}]]
  incr first $length
}
set aclk_flops {}
foreach leaf $aclk_leaves {
  lappend aclk_flops {*}[dict get $leaf_flops $leaf]
}
lappend groups $aclk_flops

set chains {}
for {set k 0} {$k < 8} {incr k} {
  set members {}
  foreach inst [lindex $groups $k] {
    dict lappend members [dict get $leaf_of $inst] $inst
  }
  set leaves [lmap item [lsort -real -decreasing -index 1 [lmap leaf [dict keys $members] {
    list $leaf [dict get $leaf_arrival $leaf]}]] {lindex $item 0}]
  set box [[$block findBTerm scan_in\[$k\]] getBBox]
  set x [$box xMin]
  set y [$box yMin]
  set chain {}
  foreach leaf $leaves {
    set path [nearest_path [dict get $members $leaf] $x $y]
    lappend chain {*}$path
    lassign [center [lindex $path end]] x y
  }

  # A chain never ends on the first register of a crossing: the last leaf's last flop that is not
  # one takes the end.
  if {[dict get $crossing [lindex $chain end]]} {
    set last_leaf [dict get $leaf_of [lindex $chain end]]
    for {set i [expr {[llength $chain] - 2}]} {$i >= 0} {incr i -1} {
      set inst [lindex $chain $i]
      if {![dict get $crossing $inst] && [dict get $leaf_of $inst] eq $last_leaf} {
        break
      }
    }
    if {$i < 0} {
      error "scan_restitch: the last leaf of chain $k holds crossing registers only"
    }
    set chain [concat [lreplace $chain $i $i] [list [lindex $chain $i]]]
  }
  lappend chains $chain
}

# stitch
# Each flop's SI moves to the QN net of its new predecessor. A buffer that the repair before the
# tree put between a QN and an SI can be left without loads, and is removed.
set old_si_nets {}
foreach inst $flops {
  set iterm [$inst findITerm SI]
  lappend old_si_nets [$iterm getNet]
  $iterm disconnect
}
for {set k 0} {$k < 8} {incr k} {
  set chain [lindex $chains $k]
  set net [[[$block findInst scan_in_buffer_$k] findITerm Y] getNet]
  foreach inst $chain {
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
  }
  set output [[$block findInst scan_out_buffer_$k] findITerm A]
  $output disconnect
  $output connect $net
}
set removed 0
set nets [lsort -unique $old_si_nets]
while {[llength $nets]} {
  set next {}
  foreach net $nets {
    if {[$block findNet [$net getName]] eq "NULL" || [llength [$net getBTerms]] > 0} {
      continue
    }
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    set driver [$net getFirstOutput]
    if {$loads > 0 || $driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    if {![regexp {^BUF} [[$inst getMaster] getName]]} {
      continue
    }
    set input_net [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
    lappend next $input_net
  }
  set nets $next
}

# chain report and order
estimate_parasitics -placement
lassign [scan_hold] misses worst
puts [format "scan_restitch: after, %d SI hold misses, worst %.1f ps, %d buffers left without loads removed" \
  $misses $worst $removed]
set ::scan_misses {}
scan_hold
foreach name [lrange $::scan_misses 0 1] {
  report_checks -path_delay min -scenes fast -to [get_pins $name/SI]
}
set chain_file [open $flow_dir/scan_chains.txt w]
for {set k 0} {$k < 8} {incr k} {
  set chain [lindex $chains $k]
  set clock [dict get $domain [lindex $chain 0]]
  set length [llength $chain]
  set wire 0
  set breaks 0
  set leaves 1
  for {set i 1} {$i < $length} {incr i} {
    set previous [lindex $chain [expr {$i - 1}]]
    set inst [lindex $chain $i]
    lassign [center $previous] x0 y0
    lassign [center $inst] x1 y1
    set wire [expr {$wire + abs($x1 - $x0) + abs($y1 - $y0)}]
    if {[dict get $leaf_of $inst] ne [dict get $leaf_of $previous]} {
      incr leaves
      if {[dict get $leaf_arrival [dict get $leaf_of $inst]] > [dict get $leaf_arrival [dict get $leaf_of $previous]]} {
        incr breaks
      }
    }
  }
  set inverted [expr {$length % 2}]
  puts [format "scan_restitch: chain %d on %s, %d flops on %d leaf runs, %d links to a later leaf, %.0f um between flops, inverted %d" \
    $k $clock $length $leaves $breaks [expr {$wire / 1000.0}] $inverted]
  if {$breaks > 0} {
    error "scan_restitch: chain $k has $breaks links from an earlier to a later leaf"
  }
  puts $chain_file "chain $k $clock $length $inverted"
  set position 0
  foreach inst $chain {
    if {[dict get $domain $inst] ne $clock} {
      error "scan_restitch: chain $k mixes clocks"
    }
    puts $chain_file "flop $k $position [string map {\\ {}} [$inst getName]]"
    incr position
  }
}
close $chain_file

write_db $flow_dir/4_1b_scan_restitch.odb
