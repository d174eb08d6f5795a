# detailed route of opened nets on a routed database, every standing net held as it stands
# A detailed route that reads the standing nets as ordinary wires meets markers on them that it
# never clears and visits the whole block (runs reroute_1, reroute_2 and route_6). Here each
# standing net is made a special net for the route, with its stored shapes (segments, vias and
# the router's patches) as fixed special wires, so that the router routes the opened nets alone
# and checks them against everything that stands. The router does not hold them to corner
# spacing against the special wires, so each held corner that a new wire meets closer than that
# gets a small square of metal for the next route, which the router keeps its minimum spacing
# from, and the opened nets are routed again (run reroute_3). The router destroys the stored
# wires of the nets that it holds as special, so the result is written as a copy of the database
# file in which only the opened nets get their new wires; every other wire, guide and access
# point is the file's.
#
# Each route runs in an openroad session of its own (flow/route_held_round.tcl) that reads the
# database file: a second route in one session stopped on every reopened net with DRT-0218
# (guide not connected), as the router kept its first reading of the design. Each opened net
# needs a route guide in the file. The router's memory is about 12 GB on this block.

# shapes of a stored wire, each as {layer x1 y1 x2 y2}
# The path iterator gives segments and vias (a via as the boxes of its layers); the router's
# patches are RECT operations, each stored as four values (x1, y1, x2, y2 from the point before
# it) after a path's first point, which the path iterator does not give.
proc wire_boxes {wire tech} {
  set boxes {}
  set itr [odb::dbWirePathItr]
  $itr begin $wire
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  while {[$itr getNextPath $path]} {
    while {[$itr getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set point [$path_shape cget -point]
        set x [$point getX]
        set y [$point getY]
        foreach box [$via getBoxes] {
          lappend boxes [list [[$box getTechLayer] getName] [expr {$x + [$box xMin]}] \
            [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
        }
      } else {
        lappend boxes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] \
          [$shape xMax] [$shape yMax]]
      }
    }
  }
  # patches: opcodes 0 (path, data the layer's id), 4 (x), 5 (y), 14 (rect), 11 (operand)
  set length [$wire length]
  for {set index 0} {$index < $length} {incr index} {
    if {([$wire getOpcode $index] & 0x1f) != 14} {
      continue
    }
    set pattern {}
    foreach offset {-3 -2 -1 1 2 3} {
      lappend pattern [expr {[$wire getOpcode [expr {$index + $offset}]] & 0x1f}]
    }
    if {$pattern ne {0 4 5 11 11 11}} {
      error "wire_boxes: [[$wire getNet] getName]: a patch at $index follows opcodes\
        [lrange $pattern 0 2], not a path's first point"
    }
    set layer [odb::dbTechLayer_getTechLayer $tech [$wire getData [expr {$index - 3}]]]
    set x [$wire getData [expr {$index - 2}]]
    set y [$wire getData [expr {$index - 1}]]
    lassign [lmap offset {0 1 2 3} {$wire getData [expr {$index + $offset}]}] x1 y1 x2 y2
    lappend boxes [list [$layer getName] [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] \
      [expr {$y + $y2}]]
  }
  return $boxes
}

# a net's stored wire as special boxes; returns their bounding box
proc held_wire_boxes {net tech} {
  set swire [odb::dbSWire_create $net ROUTED]
  set bbox {}
  foreach box [wire_boxes [$net getWire] $tech] {
    lassign $box layer x1 y1 x2 y2
    odb::dbSBox_create $swire [$tech findLayer $layer] $x1 $y1 $x2 $y2 NONE
    if {$bbox eq ""} {
      set bbox [list $x1 $y1 $x2 $y2]
    } else {
      lassign $bbox bx1 by1 bx2 by2
      set bbox [list [expr {min($bx1, $x1)}] [expr {min($by1, $y1)}] [expr {max($bx2, $x2)}] \
        [expr {max($by2, $y2)}]]
    }
  }
  return $bbox
}

# corner-to-corner spacing of each routing layer (LEF58_CORNERSPACING), in database units
# The router does not hold new wires to this rule against the held special nets: on route_8's
# repair database sign-off found 52 such violations between new and held wires (run reroute_3).
# Returns, for each layer with the rule, {spacing square}: a square of that side on a held
# corner keeps a new wire that the router holds to the layer's minimum spacing from it at least
# the corner spacing from the corner (with minimum spacing m, corner spacing c, square n and
# gaps x, y >= 0 to the square, x + y >= m gives (x + n)^2 + (y + n)^2 >= m^2 + 2nm + 2n^2 >= c^2).
proc corner_spacing_rules {tech_lef dbu} {
  set rules {}
  set minimum {}
  set layer ""
  set text ""
  set file [open $tech_lef]
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*LAYER\s+(\S+)} $line -> name]} {
      set layer $name
    }
    if {$layer ne "" && ![dict exists $minimum $layer] && [regexp {^\s*SPACING\s+([0-9.]+)\s*;} $line -> value]} {
      dict set minimum $layer [expr {round($value * $dbu)}]
    }
    if {[string first "CORNERSPACING CONVEXCORNER" $line] >= 0} {
      set text $line
    } elseif {$text ne ""} {
      append text " " $line
    }
    if {$text ne "" && [string first ";" $text] >= 0} {
      if {![regexp {SPACING\s+([0-9.]+)\s*;} $text -> value]} {
        close $file
        error "corner_spacing_rules: no spacing read in '$text' of layer $layer"
      }
      dict set rules $layer [expr {round($value * $dbu)}]
      set text ""
    }
  }
  close $file
  if {[dict size $rules] == 0} {
    error "corner_spacing_rules: no CORNERSPACING rule in $tech_lef"
  }
  set result {}
  dict for {layer spacing} $rules {
    if {![dict exists $minimum $layer]} {
      error "corner_spacing_rules: no minimum spacing read for layer $layer"
    }
    set m [dict get $minimum $layer]
    set side [expr {max(1, int(ceil((-2.0 * $m + sqrt(4.0 * $m * $m + 8.0 * ($spacing * $spacing \
      - $m * $m))) / 4.0)))}]
    dict set result $layer [list $spacing $side]
  }
  return $result
}

# whether the corner (x, y) of a box that lies towards (-sx, -sy) from it is a corner of the
# net's merged shape: no other box of the net on the layer covers a point just beside it in one
# of the other three quadrants
proc convex_corner {boxes layer x y sx sy} {
  foreach point [list [list [expr {$x + $sx}] [expr {$y - $sy}]] [list [expr {$x - $sx}] [expr {$y + $sy}]] \
      [list [expr {$x + $sx}] [expr {$y + $sy}]]] {
    lassign $point px py
    foreach box $boxes {
      lassign $box box_layer x1 y1 x2 y2
      if {$box_layer eq $layer && $px > $x1 && $px < $x2 && $py > $y1 && $py < $y2} {
        return 0
      }
    }
  }
  return 1
}

# held boxes that face a new box corner to corner closer than the layer's rule
# Two boxes face corner to corner when they are apart in x and in y (or one gap is 0); the
# corner spacing is the diagonal distance between the facing corners, and only corners of each
# net's merged shape count. Boxes listed in skip (the squares already added) are not checked.
# Returns the count of new boxes and a dict: held net -> the squares {layer x1 y1 x2 y2} for its
# flagged corners.
proc held_corner_conflicts {block tech opened held_bbox rules skip} {
  set cell 1000
  set grid {}
  set reach 0
  foreach rule [dict values $rules] {
    set reach [expr {max($reach, [lindex $rule 0])}]
  }
  set new_boxes 0
  set net_boxes {}
  foreach net $opened {
    set boxes [wire_boxes [$net getWire] $tech]
    dict set net_boxes [$net getName] $boxes
    foreach box $boxes {
      lassign $box layer x1 y1 x2 y2
      if {![dict exists $rules $layer]} {
        continue
      }
      incr new_boxes
      for {set cx [expr {($x1 - $reach) / $cell}]} {$cx <= ($x2 + $reach) / $cell} {incr cx} {
        for {set cy [expr {($y1 - $reach) / $cell}]} {$cy <= ($y2 + $reach) / $cell} {incr cy} {
          dict lappend grid "$cx,$cy" [list [$net getName] {*}$box]
        }
      }
    }
  }
  set conflicts {}
  dict for {name bbox} $held_bbox {
    lassign $bbox hx1 hy1 hx2 hy2
    set near 0
    for {set cx [expr {$hx1 / $cell}]} {!$near && $cx <= $hx2 / $cell} {incr cx} {
      for {set cy [expr {$hy1 / $cell}]} {$cy <= $hy2 / $cell} {incr cy} {
        if {[dict exists $grid "$cx,$cy"]} {
          set near 1
          break
        }
      }
    }
    if {!$near} {
      continue
    }
    set net [$block findNet $name]
    set squares {}
    set held_boxes {}
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        lappend held_boxes [list [[$sbox getTechLayer] getName] [$sbox xMin] [$sbox yMin] [$sbox xMax] \
          [$sbox yMax]]
      }
    }
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        set layer [[$sbox getTechLayer] getName]
        if {![dict exists $rules $layer]} {
          continue
        }
        lassign [dict get $rules $layer] spacing side
        set bx1 [$sbox xMin]
        set by1 [$sbox yMin]
        set bx2 [$sbox xMax]
        set by2 [$sbox yMax]
        if {[dict exists $skip [list $name $layer $bx1 $by1 $bx2 $by2]]} {
          continue
        }
        set candidates {}
        for {set cx [expr {$bx1 / $cell}]} {$cx <= $bx2 / $cell} {incr cx} {
          for {set cy [expr {$by1 / $cell}]} {$cy <= $by2 / $cell} {incr cy} {
            if {[dict exists $grid "$cx,$cy"]} {
              lappend candidates {*}[dict get $grid "$cx,$cy"]
            }
          }
        }
        foreach new [lsort -unique $candidates] {
          lassign $new new_name new_layer ax1 ay1 ax2 ay2
          if {$new_layer ne $layer} {
            continue
          }
          set dx [expr {max($ax1 - $bx2, $bx1 - $ax2)}]
          set dy [expr {max($ay1 - $by2, $by1 - $ay2)}]
          if {$dx < 0 || $dy < 0 || ($dx == 0 && $dy == 0) || $dx * $dx + $dy * $dy >= $spacing * $spacing} {
            continue
          }
          # the facing corners, each a corner of its net's merged shape
          set sx [expr {$ax2 <= $bx1 ? 1 : -1}]
          set sy [expr {$ay2 <= $by1 ? 1 : -1}]
          set hx [expr {$sx > 0 ? $bx1 : $bx2}]
          set hy [expr {$sy > 0 ? $by1 : $by2}]
          set nx [expr {$sx > 0 ? $ax2 : $ax1}]
          set ny [expr {$sy > 0 ? $ay2 : $ay1}]
          if {![convex_corner $held_boxes $layer $hx $hy [expr {-$sx}] [expr {-$sy}]] ||
              ![convex_corner [dict get $net_boxes $new_name] $layer $nx $ny $sx $sy]} {
            continue
          }
          # the square on the held corner that faces the new box
          if {$ax2 <= $bx1} {
            set sx1 [expr {$bx1 - $side}]
            set sx2 $bx1
          } else {
            set sx1 $bx2
            set sx2 [expr {$bx2 + $side}]
          }
          if {$ay2 <= $by1} {
            set sy1 [expr {$by1 - $side}]
            set sy2 $by1
          } else {
            set sy1 $by2
            set sy2 [expr {$by2 + $side}]
          }
          lappend squares [list $layer $sx1 $sy1 $sx2 $sy2]
        }
      }
    }
    if {[llength $squares] > 0} {
      dict set conflicts $name [lsort -unique $squares]
    }
  }
  return [list $new_boxes $conflicts]
}

# the stored wire as opcodes and data, for comparison
proc wire_data {wire} {
  set data {}
  for {set index 0} {$index < [$wire length]} {incr index} {
    lappend data [$wire getOpcode $index] [$wire getData $index]
  }
  return $data
}

# route the named nets of database_file and write it with their new wires to output_file
# After each route the new wires are checked against the held ones for corner spacing. A square
# is added on each flagged held corner for the next route, which routes the opened nets again,
# for at most max_rounds routes; the squares exist only in the route's session. Returns a dict:
# markers (the last route's), rounds, squares (added before the last route), conflicts (held
# corners still flagged after the last route).
proc route_opened_nets_held {open_names database_file work_dir output_file {max_rounds 5}} {
  file mkdir $work_dir
  set list_file $work_dir/route_held_open.txt
  set out [open $list_file w]
  puts $out [join $open_names "\n"]
  close $out
  set squares_file $work_dir/route_held_squares.txt
  set squares {}
  for {set round 1} {$round <= $max_rounds} {incr round} {
    set out [open $squares_file w]
    puts -nonewline $out [join $squares "\n"]
    close $out
    set result_file $work_dir/route_held_result.txt
    file delete -force $result_file $output_file
    set ::env(ROUTE_HELD_DB) $database_file
    set ::env(ROUTE_HELD_OPEN) $list_file
    set ::env(ROUTE_HELD_SQUARES) $squares_file
    set ::env(ROUTE_HELD_OUT) $output_file
    set ::env(ROUTE_HELD_RESULT) $result_file
    set ::env(ROUTE_HELD_DRC) $work_dir/route_held_drc_$round.rpt
    exec openroad -no_init -threads [ord::thread_count] -exit flow/route_held_round.tcl >@ stdout 2>@ stderr
    set in [open $result_file]
    set result [read $in]
    close $in
    set markers [dict get $result markers]
    set flagged 0
    set added [llength $squares]
    dict for {name found} [dict get $result conflicts] {
      foreach square $found {
        lappend squares [list $name {*}$square]
        incr flagged
      }
    }
    puts "route_opened_nets_held: route $round, [llength $open_names] nets, $added squares, $markers markers,\
      $flagged held corners closer than corner spacing"
    if {$markers != 0 || $flagged == 0 || $round == $max_rounds} {
      break
    }
  }
  return [dict create markers $markers rounds $round squares $added conflicts $flagged]
}
