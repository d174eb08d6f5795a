# detailed route of opened nets on a routed database, every standing net held as it stands
# A detailed route that reads the standing nets as ordinary wires meets markers on them that it
# never clears and visits the whole block (runs reroute_1, reroute_2 and route_6). Here each
# standing net is made a special net for the route, with its stored shapes (segments, vias and
# the router's patches) as fixed special wires, so that the router routes the opened nets alone
# and checks them against everything that stands. The router destroys the stored wires of the
# nets that it holds as special, so the result is written as a copy of the database file in which
# only the opened nets get their new wires; every other wire, guide and access point is the
# file's. Run reroute_3 records the method on route_8's databases.
#
# The session's block must be the database file read back, apart from the opened nets' wires.
# Each opened net needs a route guide. The router's memory is about 12 GB on this block.

# shapes of a stored wire as special boxes
# The path iterator gives segments and vias; the router's patches are RECT operations, each
# stored as four values (x1, y1, x2, y2 from the point before it) after a path's first point.
proc held_wire_boxes {net tech} {
  set wire [$net getWire]
  set swire [odb::dbSWire_create $net ROUTED]
  set boxes 0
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
          odb::dbSBox_create $swire [$box getTechLayer] [expr {$x + [$box xMin]}] \
            [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}] NONE
          incr boxes
        }
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] \
          [$shape xMax] [$shape yMax] NONE
        incr boxes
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
      error "held_wire_boxes: [$net getName]: a patch at $index follows opcodes\
        [lrange $pattern 0 2], not a path's first point"
    }
    set layer [odb::dbTechLayer_getTechLayer $tech [$wire getData [expr {$index - 3}]]]
    set x [$wire getData [expr {$index - 2}]]
    set y [$wire getData [expr {$index - 1}]]
    lassign [lmap offset {0 1 2 3} {$wire getData [expr {$index + $offset}]}] x1 y1 x2 y2
    odb::dbSBox_create $swire $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] \
      [expr {$y + $y2}] NONE
    incr boxes
  }
  return $boxes
}

# the stored wire as opcodes and data, for comparison
proc wire_data {wire} {
  set data {}
  for {set index 0} {$index < [$wire length]} {incr index} {
    lappend data [$wire getOpcode $index] [$wire getData $index]
  }
  return $data
}

# route the opened nets of the session's block and write database_file with their new wires
# to output_file; returns the router's marker count
proc route_opened_nets_held {opened database_file drc_report output_file} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set open_names {}
  foreach net $opened {
    if {[llength [$net getGuides]] == 0} {
      error "route_opened_nets_held: [$net getName] has no route guide"
    }
    if {[$net getWire] ne "NULL"} {
      error "route_opened_nets_held: [$net getName] is opened but holds a wire"
    }
    dict set open_names [$net getName] 1
  }

  # standing nets held as special nets, their guides out of the router's way
  set held 0
  set boxes 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $open_names [$net getName]] || [$net getWire] eq "NULL"} {
      continue
    }
    incr boxes [held_wire_boxes $net $tech]
    foreach guide [$net getGuides] {
      odb::dbGuide_destroy $guide
    }
    $net setSpecial
    incr held
  }
  # The router writes access points for every pin at its end and stopped with a segmentation
  # fault on the stored ones of a block with held nets; they are taken out first.
  foreach access_point [$block getAccessPoints] {
    odb::dbAccessPoint_destroy $access_point
  }
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      $iterm clearPrefAccessPoints
    }
  }
  puts "route_opened_nets_held: [dict size $open_names] nets opened, $held nets held with $boxes boxes"

  set_routing_layers -signal $::detail_route_bottom_layer-$::top_signal_layer -clock $::clock_layers
  detailed_route -output_drc $drc_report -verbose 1
  set markers [drt::detailed_route_num_drvs]
  set unrouted {}
  foreach net $opened {
    if {[$net getWire] eq "NULL"} {
      lappend unrouted [$net getName]
    }
  }
  if {[llength $unrouted] > 0} {
    error "route_opened_nets_held: [llength $unrouted] opened nets without a wire, such as\
      [lindex $unrouted 0]"
  }

  # the database file with the opened nets' new wires
  # Layer, via and pin ids are the file's in both copies, so the stored data carries over as it
  # is; each copied wire is compared with the router's.
  set copy [odb::dbDatabase_create]
  odb::read_db $copy $database_file
  set copy_block [[$copy getChip] getBlock]
  if {[llength [$copy_block getVias]] != [llength [$block getVias]]} {
    error "route_opened_nets_held: the router added block vias\
      ([llength [$block getVias]] against [llength [$copy_block getVias]])"
  }
  foreach net $opened {
    set copy_net [$copy_block findNet [$net getName]]
    if {$copy_net eq "NULL"} {
      error "route_opened_nets_held: [$net getName] is not in $database_file"
    }
    set old_wire [$copy_net getWire]
    if {$old_wire ne "NULL"} {
      odb::dbWire_destroy $old_wire
    }
    set new_wire [odb::dbWire_create $copy_net]
    $new_wire append [$net getWire]
    if {[wire_data $new_wire] ne [wire_data [$net getWire]]} {
      error "route_opened_nets_held: the copied wire of [$net getName] differs from the route's"
    }
  }
  odb::write_db $copy $output_file
  odb::dbDatabase_destroy $copy
  return $markers
}
