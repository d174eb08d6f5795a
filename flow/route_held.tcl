# detailed route of opened nets on a routed database, every standing net held as it stands
# A detailed route that reads the standing nets as ordinary wires meets markers on them that it
# never clears and visits the whole block (runs reroute_1, reroute_2 and route_6). Here each
# standing net is made a special net for the route, with its stored shapes (segments, vias and
# the router's patches) as fixed special wires, so that the router routes the opened nets alone
# and checks them against everything that stands. The router does not hold them to corner
# spacing against the special wires, so each held net that a new wire meets closer than that is
# opened too and the opened nets are routed again (run reroute_3). The router destroys the stored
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
proc corner_spacing_rules {tech_lef dbu} {
  set rules {}
  set layer ""
  set text ""
  set file [open $tech_lef]
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*LAYER\s+(\S+)} $line -> name]} {
      set layer $name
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
  return $rules
}

# held nets with a box that faces a new box corner to corner closer than the layer's rule
# Two boxes face corner to corner when they are apart in both x and y; the gap is taken as the
# larger of the two, which flags every pair that the rule's diagonal distance flags. Boxes of
# one net are not merged, so a corner inside a net's own shape may be flagged too: that only
# opens one net more.
proc held_corner_conflicts {block tech opened held_bbox rules} {
  set cell 1000
  set grid {}
  set reach 0
  foreach spacing [dict values $rules] {
    set reach [expr {max($reach, $spacing)}]
  }
  set new_boxes 0
  foreach net $opened {
    foreach box [wire_boxes [$net getWire] $tech] {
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
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        set layer [[$sbox getTechLayer] getName]
        if {![dict exists $rules $layer]} {
          continue
        }
        set spacing [dict get $rules $layer]
        set bx1 [$sbox xMin]
        set by1 [$sbox yMin]
        set bx2 [$sbox xMax]
        set by2 [$sbox yMax]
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
          if {$dx >= 0 && $dy >= 0 && ($dx > 0 || $dy > 0) && max($dx, $dy) < $spacing} {
            dict lappend conflicts $name [list $new_name $layer $bx1 $by1 $dx $dy]
          }
        }
      }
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
# After each route the new wires are checked against the held ones for corner spacing; each held
# net that a new wire meets so is opened as well, and every opened net is routed again, for at
# most max_rounds routes. Returns a dict: markers (the last route's), rounds, reopened (the held
# nets that were opened), conflicts (held nets still flagged after the last route).
proc route_opened_nets_held {open_names database_file work_dir output_file {max_rounds 4}} {
  file mkdir $work_dir
  set reopened {}
  for {set round 1} {$round <= $max_rounds} {incr round} {
    set list_file $work_dir/route_held_open.txt
    set out [open $list_file w]
    puts $out [join [concat $open_names $reopened] "\n"]
    close $out
    set result_file $work_dir/route_held_result.txt
    file delete -force $result_file $output_file
    set ::env(ROUTE_HELD_DB) $database_file
    set ::env(ROUTE_HELD_OPEN) $list_file
    set ::env(ROUTE_HELD_OUT) $output_file
    set ::env(ROUTE_HELD_RESULT) $result_file
    set ::env(ROUTE_HELD_DRC) $work_dir/route_held_drc_$round.rpt
    exec openroad -no_init -threads [ord::thread_count] -exit flow/route_held_round.tcl >@ stdout 2>@ stderr
    set in [open $result_file]
    set result [read $in]
    close $in
    set markers [dict get $result markers]
    set conflicts [dict get $result conflicts]
    puts "route_opened_nets_held: route $round, [llength $open_names] nets opened and [llength $reopened] held\
      nets reopened, $markers markers, [llength $conflicts] held nets closer than corner spacing"
    if {$markers != 0 || [llength $conflicts] == 0 || $round == $max_rounds} {
      break
    }
    lappend reopened {*}$conflicts
  }
  return [dict create markers $markers rounds $round reopened $reopened conflicts [llength $conflicts]]
}
