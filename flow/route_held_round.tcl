# one route of flow/route_held.tcl, in a session of its own
# Reads ROUTE_HELD_DB, takes out the wires of the nets named in ROUTE_HELD_OPEN, holds every other
# routed net as a special net with the squares of ROUTE_HELD_SQUARES on its corners, routes,
# checks the new wires against the held ones for corner spacing, and writes the database file
# with the opened nets' new wires to ROUTE_HELD_OUT and the router's marker count and the
# squares for the flagged held corners to ROUTE_HELD_RESULT.
source flow/settings.tcl
source flow/route_held.tcl
set database_file $::env(ROUTE_HELD_DB)
read_db $database_file
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set rules [corner_spacing_rules $tech_lef [$tech getDbUnitsPerMicron]]

set in [open $::env(ROUTE_HELD_OPEN)]
set names [split [string trim [read $in]] "\n"]
close $in
set opened {}
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "route_held_round: no net $name"
  }
  if {[llength [$net getGuides]] == 0} {
    error "route_held_round: $name has no route guide"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  lappend opened $net
}
set open_names [dict create {*}[concat {*}[lmap name $names {list $name 1}]]]

# standing nets held as special nets, their guides out of the router's way
set held_bbox {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $open_names [$net getName]] || [$net getWire] eq "NULL"} {
    continue
  }
  dict set held_bbox [$net getName] [held_wire_boxes $net $tech]
  foreach guide [$net getGuides] {
    odb::dbGuide_destroy $guide
  }
  $net setSpecial
}

# squares on held corners that earlier routes met closer than corner spacing
set in [open $::env(ROUTE_HELD_SQUARES)]
set square_lines [split [string trim [read $in]] "\n"]
close $in
set skip {}
foreach square $square_lines {
  if {$square eq ""} {
    continue
  }
  lassign $square name layer x1 y1 x2 y2
  set net [$block findNet $name]
  if {$net eq "NULL" || ![$net isSpecial] || [dict exists $open_names $name]} {
    error "route_held_round: a square for $name, which is not held"
  }
  odb::dbSBox_create [lindex [$net getSWires] 0] [$tech findLayer $layer] $x1 $y1 $x2 $y2 NONE
  dict set skip $square 1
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
puts "route_held_round: [llength $opened] nets opened, [dict size $held_bbox] nets held, [dict size $skip]\
  squares on held corners"

set_routing_layers -signal $detail_route_bottom_layer-$top_signal_layer -clock $clock_layers
detailed_route -output_drc $::env(ROUTE_HELD_DRC) -verbose 1
set markers [drt::detailed_route_num_drvs]
set unrouted {}
foreach net $opened {
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
if {[llength $unrouted] > 0} {
  error "route_held_round: [llength $unrouted] opened nets without a wire, such as [lindex $unrouted 0]"
}
lassign [held_corner_conflicts $block $tech $opened $held_bbox $rules $skip] new_boxes conflicts
set flagged 0
dict for {name found} $conflicts {
  incr flagged [llength $found]
  puts "route_held_round:   $name: $found"
}
puts "route_held_round: $markers markers, $flagged corners of [dict size $conflicts] held nets closer than\
  corner spacing to $new_boxes new boxes"

# the database file with the opened nets' new wires
# Layer, via and pin ids are the file's in both copies, so the stored data carries over as it
# is; each copied wire is compared with the router's.
set copy [odb::dbDatabase_create]
odb::read_db $copy $database_file
set copy_block [[$copy getChip] getBlock]
if {[llength [$copy_block getVias]] != [llength [$block getVias]]} {
  error "route_held_round: the router added block vias\
    ([llength [$block getVias]] against [llength [$copy_block getVias]])"
}
foreach net $opened {
  set copy_net [$copy_block findNet [$net getName]]
  set old_wire [$copy_net getWire]
  if {$old_wire ne "NULL"} {
    odb::dbWire_destroy $old_wire
  }
  set new_wire [odb::dbWire_create $copy_net]
  $new_wire append [$net getWire]
  if {[wire_data $new_wire] ne [wire_data [$net getWire]]} {
    error "route_held_round: the copied wire of [$net getName] differs from the route's"
  }
}
odb::write_db $copy $::env(ROUTE_HELD_OUT)
set out [open $::env(ROUTE_HELD_RESULT) w]
puts $out [list markers $markers conflicts $conflicts]
close $out
