source flow/settings.tcl

read_db $flow_dir/2_2_floorplan.odb
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# core outline
set core [$block getCoreArea]
set cx0 [expr {[$core xMin] / double($micron)}]
set cy0 [expr {[$core yMin] / double($micron)}]
set cx1 [expr {[$core xMax] / double($micron)}]
set cy1 [expr {[$core yMax] / double($micron)}]
# inner corner of the L, from the six corners of the die
set corners [[$block getDieAreaPolygon] getPoints]
for {set i 0} {$i < [$corners size]} {incr i} {
  set x [expr {[[$corners get $i] getX] / double($micron)}]
  set y [expr {[[$corners get $i] getY] / double($micron)}]
  if {$x > $cx0 && $x < $cx1 && $y > $cy0 && $y < $cy1} {
    set notch_x [expr {$x - $core_margin}]
    set notch_y [expr {$y - $core_margin}]
  }
}

# find the macros by master and lane
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set name [$inst getName]
  if {![regexp {g_lane\\?\[(\d+)\\?\]} $name -> lane]} {
    error "macros: no lane number in $name"
  }
  if {[regexp {u_way([01])_(key|rest)\.} $name -> way kind]} {
    set role ${kind}$way
  } elseif {[regexp {u_desc\.} $name]} {
    set role desc
  } else {
    error "macros: unknown role of $name"
  }
  if {[dict exists $macros $lane $role]} {
    error "macros: two macros for lane $lane $role"
  }
  dict set macros $lane $role $inst
}
set lanes [lsort -integer [dict keys $macros]]
if {[llength $lanes] < 3 || [llength $lanes] > 4 || [lindex $lanes 0] != 0 || [lindex $lanes end] != [llength $lanes] - 1} {
  error "macros: lanes $lanes found, 0 to 2 or 0 to 3 expected"
}
foreach lane $lanes {
  foreach role {key0 key1 rest0 rest1 desc} {
    if {![dict exists $macros $lane $role]} {
      error "macros: lane $lane has no $role macro"
    }
  }
}

proc size_of {inst} {
  set master [$inst getMaster]
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($micron)}] [expr {[$master getHeight] / double($micron)}]]
}
lassign [size_of [dict get $macros 0 key0]] way_width key_height
lassign [size_of [dict get $macros 0 rest0]] - rest_height
lassign [size_of [dict get $macros 0 desc]] desc_width desc_height

# widths rounded up to whole sites, so that abutting columns stay on the site grid
set way_width [expr {ceil($way_width / 0.054 - 1e-6) * 0.054}]
set desc_width [expr {ceil($desc_width / 0.054 - 1e-6) * 0.054}]

# macro pins sit on M4, whose tracks repeat every 0.048 um in y, so origins are kept on
# that grid, rounded up or down toward the inside of the core, and x on the site grid.
proc place {inst x y orientation rounding} {
  set y_step 0.048
  set x_step 0.054
  set x [expr {round($x / $x_step) * $x_step}]
  set tracks [expr {$y / $y_step}]
  if {abs($tracks - round($tracks)) > 1e-6} {
    set tracks [expr {$rounding eq "up" ? ceil($tracks) : floor($tracks)}]
  }
  set y [expr {round($tracks) * $y_step}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
}

# way arrays
# A lane is two key columns facing one channel and a column of its two rest macros, which
# faces the rest column of the other lane in the arm across a second channel. R0 has its pins
# on the west edge and MY on the east edge, so each channel is faced from both sides.
#   lane a: key0 (MY) | channel | key1 (R0) rest (MY) | channel | rest (R0) key0 (MY) | channel | key1 (R0) :lane b
# The channels take what the narrower arm leaves beside its six columns, up to channel_width,
# since the outline follows the synthesized area.
set arm_room [expr {min($notch_x - $cx0, $cx1 - $notch_x)}]
set channel_width [expr {min($channel_width, floor(($arm_room - 6 * $way_width) / 3 / 0.054) * 0.054)}]
if {$channel_width < $min_channel_width} {
  error [format "macros: the arms leave %.2f um channels, %.2f um needed" $channel_width $min_channel_width]
}
set arm_width [expr {6 * $way_width + 3 * $channel_width}]
set column_x [list 0 [expr {$way_width + $channel_width}] [expr {2 * $way_width + $channel_width}] \
  [expr {3 * $way_width + 2 * $channel_width}] [expr {4 * $way_width + 2 * $channel_width}] \
  [expr {5 * $way_width + 3 * $channel_width}]]
set column_of {a,key0 0 a,key1 1 a,rest 2 b,rest 3 b,key0 4 b,key1 5}
set orientation_of {0 MY 1 R0 2 MY 3 R0 4 MY 5 R0}

# The rest column is flush with the core edge that the arm stands on, and its second macro
# sits rest_gap beyond the key columns' far edge.
proc place_arm {lanes sides x_start y_start rounding} {
  global macros column_x column_of orientation_of key_height rest_height rest_gap
  foreach lane $lanes side $sides {
    foreach role {key0 key1} {
      set column [dict get $column_of $side,$role]
      place [dict get $macros $lane $role] [expr {$x_start + [lindex $column_x $column]}] $y_start \
        [dict get $orientation_of $column] $rounding
    }
    set column [dict get $column_of $side,rest]
    set x [expr {$x_start + [lindex $column_x $column]}]
    if {$rounding eq "down"} {
      set rest0_y [expr {$y_start + $key_height - $rest_height}]
      set rest1_y [expr {$rest0_y - $rest_gap - $rest_height}]
    } else {
      set rest1_y $y_start
      set rest0_y [expr {$rest1_y + $rest_height + $rest_gap}]
    }
    place [dict get $macros $lane rest0] $x $rest0_y [dict get $orientation_of $column] $rounding
    place [dict get $macros $lane rest1] $x $rest1_y [dict get $orientation_of $column] $rounding
  }
}

# north arm, lanes 0 and 1, flush with the west and north core edges
if {$arm_width > $notch_x - $cx0 || $arm_width > $cx1 - $notch_x} {
  error [format "macros: the arms are %.2f um wide, the core leaves %.2f and %.2f um" $arm_width \
    [expr {$notch_x - $cx0}] [expr {$cx1 - $notch_x}]]
}
set north_x $cx0
set north_y [expr {$cy1 - $key_height}]
place_arm {0 1} {a b} $north_x $north_y down

# east arm, lanes 2 and 3, flush with the east and south core edges
# with three lanes, lane 2 stands alone in the b columns, with its rest column facing the hub
set east_x [expr {$cx1 - $arm_width}]
set east_y $cy0
if {[llength $lanes] == 4} {
  place_arm {2 3} {a b} $east_x $east_y up
  set east_left $east_x
} else {
  place_arm {2} {b} $east_x $east_y up
  set east_left [expr {$east_x + [lindex $column_x 3]}]
}

# descriptors
# lanes 0 and 1 face each other across a channel under the middle of the north arm, so their
# lane fronts sit in line with the way channels. with four lanes the descriptors of lanes 2 and
# 3 stand back to back with the east arm, and all face west into the hub.
set desc_y [expr {$notch_y - $desc_height}]
set middle_x [expr {$north_x + [lindex $column_x 2] + $way_width}]
place [dict get $macros 0 desc] [expr {$middle_x - $desc_width}] $desc_y MY down
place [dict get $macros 1 desc] [expr {$middle_x + $channel_width}] $desc_y R0 down
if {[llength $lanes] == 4} {
  place [dict get $macros 3 desc] [expr {$east_left - $desc_width}] $cy0 R0 up
  place [dict get $macros 2 desc] [expr {$east_left - $desc_width}] [expr {$cy0 + $desc_height}] R0 up
} else {
  # lane 2's rest column faces the hub, so its descriptor keeps a channel clear in front of those pins
  place [dict get $macros 2 desc] [expr {$east_left - $channel_width - $desc_width}] $cy0 R0 up
}

# keep-outs
# each macro gets a placement halo all round, and a soft blockage in front of its pin edge
# for pin access
foreach lane [dict keys $macros] {
  foreach role [dict keys [dict get $macros $lane]] {
    set inst [dict get $macros $lane $role]
    set halo [expr {round($macro_halo * $micron)}]
    odb::dbBox_create $inst $halo $halo $halo $halo
    set box [$inst getBBox]
    set depth [expr {round(($macro_halo + $pin_keepout) * $micron)}]
    if {[$inst getOrient] eq "MY"} {
      set blockage [odb::dbBlockage_create $block [$box xMax] [$box yMin] [expr {[$box xMax] + $depth}] [$box yMax]]
    } else {
      set blockage [odb::dbBlockage_create $block [expr {[$box xMin] - $depth}] [$box yMin] [$box xMin] [$box yMax]]
    }
    $blockage setSoft
  }
}

# overlaps
set placed {}
foreach lane [dict keys $macros] {
  foreach role [dict keys [dict get $macros $lane]] {
    lappend placed [dict get $macros $lane $role]
  }
}
foreach first $placed {
  set a [$first getBBox]
  foreach second $placed {
    if {$first eq $second} {
      continue
    }
    set b [$second getBBox]
    if {[$a xMax] > [$b xMin] && [$b xMax] > [$a xMin] && [$a yMax] > [$b yMin] && [$b yMax] > [$a yMin]} {
      error "macros: [$first getName] overlaps [$second getName]"
    }
  }
}

puts [format "macros: arms %.2f x %.2f um, channels %.2f um" $arm_width $key_height $channel_width]
write_db $flow_dir/2_3_macros.odb
