# counter clear of revision 1.1 as point edits on release 1.0's routed database
# Every object is found by its name in the database of release 1.0. The clear is decoded from
# the flops behind the command start, each counter bit gets one gate at its D pin, and each
# changed ID bit one term at its response flop. The new cells are placed beside the flops that
# they serve, with every other cell locked, in room taken from the fill.
set input_db ../flow/6_final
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

# flops of release 1.0
# A register keeps its RTL name with the suffix of its flop type, and its one output is QN.
set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^(u_\w+\.[^$]+)\$} [$inst getName] -> register]} {
    dict lappend flops [string map {\\ {}} $register] $inst
  }
}
proc flop {name} {
  if {![dict exists $::flops $name] || [llength [dict get $::flops $name]] != 1} {
    error "clear_edit: no single flop named $name"
  }
  set inst [dict get $::flops $name]
  if {[$inst findITerm QN] eq "NULL" || [$inst findITerm D] eq "NULL"} {
    error "clear_edit: $name is a [[$inst getMaster] getName] without QN and D"
  }
  return $inst
}
proc inverted_output {inst} {
  return [[$inst findITerm QN] getNet]
}

# new cells
# Each cell goes where its first load or source stands; the legalizer then finds it the nearest
# free site.
set new_cells {}
set edits {}
set first_places {}
proc add_cell {name master pins place {kind decode}} {
  global block db new_cells edits
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  if {$inst eq "NULL"} {
    error "clear_edit: cannot create $name"
  }
  dict for {pin net} $pins {
    [$inst findITerm $pin] connect $net
  }
  $inst setLocation {*}$place
  dict set ::first_places $name $place
  $inst setPlacementStatus PLACED
  lappend new_cells $inst
  dict incr edits $kind
  return $inst
}
# a net is named after its driver with _y, since Verilog keeps nets and cells in one name space
proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] ${name}_y]
  if {$net eq "NULL"} {
    error "clear_edit: cannot create net $name"
  }
  return $net
}
proc place_of {inst} {
  return [$inst getLocation]
}
proc centroid {insts} {
  set x 0
  set y 0
  foreach inst $insts {
    lassign [$inst getLocation] px py
    incr x $px
    incr y $py
  }
  return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}
# a gate between a flop's D pin and the net that drove it
proc gate_d_pin {flop_inst master name other_pins {kind counter}} {
  set d_pin [$flop_inst findITerm D]
  set old [$d_pin getNet]
  $d_pin disconnect
  set net [new_net ${name}_d]
  $d_pin connect $net
  set pins [dict merge [dict create A $old Y $net] $other_pins]
  return [add_cell $name $master $pins [place_of $flop_inst] $kind]
}

set vt L
proc cell {base} {
  return ${base}_ASAP7_75t_$::vt
}

# command start and its address, strobes and opcode, all as flop outputs of inverted sense
set request_toggle [flop u_axi_front.request_toggle]
set acknowledge_toggle [flop u_csr.acknowledge_toggle]
set table_running [flop u_csr.table_running]
set core_reset_hold [flop u_csr.core_reset_hold]
set axi_reset [flop u_axi_front.axi_reset]
set request_write [flop u_axi_front.request_write]
foreach bit {2 3 4 5 6 7 8 9 10 11 12 13 14 15} {
  set address_n($bit) [inverted_output [flop u_axi_front.request_address\[$bit\]]]
}
foreach bit {0 1 2 3} {
  set strobe_n($bit) [inverted_output [flop u_axi_front.write_strobe\[$bit\]]]
}
foreach bit {0 1} {
  set opcode_n($bit) [inverted_output [flop u_axi_front.write_data\[$bit\]]]
}

# core reset near the counters
# The buffered reset tree is searched through its non-inverting buffers for the net whose
# driver stands nearest the counters.
set counter_flops {}
foreach counter {key_count hit_count miss_count} {
  for {set bit 0} {$bit < 32} {incr bit} {
    lappend counter_flops [flop u_csr.$counter\[$bit\]]
  }
}
foreach counter {probe_count wasted_count} {
  for {set bit 0} {$bit < 96} {incr bit} {
    lappend counter_flops [flop u_csr.$counter\[$bit\]]
  }
}
lassign [centroid $counter_flops] counter_x counter_y
set reset_net [[$block findBTerm rst_n] getNet]
set reset_frontier [list $reset_net]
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
      lassign [$inst getLocation] x y
      set distance [expr {abs($x - $counter_x) + abs($y - $counter_y)}]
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
  error "clear_edit: no buffered rst_n net found"
}
puts "clear_edit: rst_n taken from [$reset_best getName], [expr {$reset_distance / $dbu}] um from the counters"

# clear decode
set decode_place [place_of $acknowledge_toggle]
set pending [add_cell clear_pending [cell XOR2x1] [dict create A [inverted_output $request_toggle] \
  B [inverted_output $acknowledge_toggle] Y [new_net clear_pending]] $decode_place]
set start [add_cell clear_start [cell AND4x1] [dict create A [[$pending findITerm Y] getNet] \
  B [inverted_output $table_running] C [inverted_output $core_reset_hold] D [inverted_output $axi_reset] \
  Y [new_net clear_start]] $decode_place]
set start_net [[$start findITerm Y] getNet]
set address_place [place_of [flop u_axi_front.request_address\[10\]]]
set high_a [add_cell clear_address_high [cell AND5x1] [dict create A $address_n(15) B $address_n(14) \
  C $address_n(13) D $address_n(12) E $address_n(11) Y [new_net clear_address_high]] $address_place]
set high_b [add_cell clear_address_middle [cell AND5x1] [dict create A $address_n(10) B $address_n(9) \
  C $address_n(8) D $address_n(7) E $address_n(6) Y [new_net clear_address_middle]] $address_place]
set control [add_cell clear_control_region [cell AND4x1] [dict create A [[$high_a findITerm Y] getNet] \
  B [[$high_b findITerm Y] getNet] C $address_n(5) D $address_n(4) Y [new_net clear_control_region]] $decode_place]
set control_net [[$control findITerm Y] getNet]
set field_place [place_of [flop u_axi_front.write_strobe\[1\]]]
set fields_a [add_cell clear_fields_a [cell OR4x1] [dict create A [inverted_output $request_write] \
  B $address_n(3) C $opcode_n(0) D $opcode_n(1) Y [new_net clear_fields_a]] $decode_place]
set fields_b [add_cell clear_fields_b [cell OR4x1] [dict create A $strobe_n(0) B $strobe_n(1) \
  C $strobe_n(2) D $strobe_n(3) Y [new_net clear_fields_b]] $field_place]
set fields [add_cell clear_fields [cell NOR2x1] [dict create A [[$fields_a findITerm Y] getNet] \
  B [[$fields_b findITerm Y] getNet] Y [new_net clear_fields]] $decode_place]
set command [add_cell clear_command [cell AND4x1] [dict create A $control_net B $start_net \
  C $address_n(2) D [[$fields findITerm Y] getNet] Y [new_net clear_command]] $decode_place]
set command_net [[$command findITerm Y] getNet]
set command_n [add_cell clear_command_n [cell INVx1] [dict create A $command_net Y [new_net clear_command_n]] \
  $decode_place]

# the counters' clear, held off by the core reset, low active
set clear_n [add_cell clear_counters_n [cell NAND2x1] [dict create A $command_net B $reset_best \
  Y [new_net clear_counters_n]] [list $counter_x $counter_y]]

# clear buffers: one for every 16 counter bits, one above every six of those
set groups {}
set group {}
foreach inst $counter_flops {
  lappend group $inst
  if {[llength $group] == 16} {
    lappend groups $group
    set group {}
  }
}
set leaves {}
set index 0
foreach group $groups {
  lappend leaves [add_cell clear_leaf_$index [cell BUFx4f] [dict create Y [new_net clear_leaf_$index]] \
    [centroid $group] buffer]
  incr index
}
set branches {}
for {set first 0} {$first < [llength $leaves]} {incr first 6} {
  set fed [lrange $leaves $first [expr {$first + 5}]]
  set branch_index [expr {$first / 6}]
  set branch [add_cell clear_branch_$branch_index [cell BUFx6f] [dict create A [[$clear_n findITerm Y] getNet] \
    Y [new_net clear_branch_$branch_index]] [centroid $fed] buffer]
  foreach leaf $fed {
    [$leaf findITerm A] connect [[$branch findITerm Y] getNet]
  }
  lappend branches $branch
}

# counter bits
# A bit above 0 is held to 0 by the clear. Bit 0 takes the counter's event: its D is the
# event XOR the bit, so the XOR of D with the bit gives the event.
set index 0
foreach group $groups {
  set leaf_net [[[lindex $leaves $index] findITerm Y] getNet]
  foreach inst $group {
    set name [$inst getName]
    regexp {^u_csr\.(\w+)\\\[(\d+)\\\]} $name -> counter bit
    if {$bit % 32 == 0} {
      set bit_net [new_net clear_${counter}_${bit}_event]
      set qn [inverted_output $inst]
      add_cell clear_${counter}_${bit}_bit [cell NOR2x1] [dict create A $leaf_net B $qn Y $bit_net] \
        [place_of $inst] counter
      gate_d_pin $inst [cell XOR2x1] clear_${counter}_$bit [dict create B $bit_net]
    } else {
      gate_d_pin $inst [cell AND2x2] clear_${counter}_$bit [dict create B $leaf_net]
    }
  }
  incr index
}

# response code: a clear is answered OKAY
gate_d_pin [flop u_csr.response_code\[1\]] [cell AND2x2] clear_response_code_1 \
  [dict create B [[$command_n findITerm Y] getNet]] response

# ID revision 2: bit 8 falls and bit 9 rises on a read of word 0
set identity [add_cell clear_identity [cell AND4x1] [dict create A $control_net B $start_net \
  C $address_n(3) D $address_n(2) Y [new_net clear_identity]] [place_of [flop u_csr.response_data\[8\]]]]
set identity_net [[$identity findITerm Y] getNet]
set identity_n [add_cell clear_identity_n [cell INVx1] [dict create A $identity_net Y [new_net clear_identity_n]] \
  [place_of [flop u_csr.response_data\[8\]]]]
gate_d_pin [flop u_csr.response_data\[8\]] [cell AND2x2] clear_identity_8 \
  [dict create B [[$identity_n findITerm Y] getNet]] identity
gate_d_pin [flop u_csr.response_data\[9\]] [cell OR2x2] clear_identity_9 [dict create B $identity_net] identity

foreach kind [lsort [dict keys $edits]] {
  puts "clear_edit: [dict get $edits $kind] new cells for $kind"
}
puts "clear_edit: [llength $new_cells] new cells"

# fill out of the new cells' way
# Fill is taken out over the box of the new cells' first places, two rows wider all round.
set margin [expr {int(2.16 * $dbu)}]
set xs {}
set ys {}
foreach inst $new_cells {
  lassign [$inst getLocation] x y
  lappend xs $x
  lappend ys $y
}
set x1 [expr {[tcl::mathfunc::min {*}$xs] - $margin}]
set y1 [expr {[tcl::mathfunc::min {*}$ys] - $margin}]
set x2 [expr {[tcl::mathfunc::max {*}$xs] + $margin}]
set y2 [expr {[tcl::mathfunc::max {*}$ys] + $margin}]
set fill_removed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
    continue
  }
  lassign [$inst getLocation] x y
  if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
    odb::dbInst_destroy $inst
    incr fill_removed
  }
}
puts "clear_edit: $fill_removed fill cells taken out of ([expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}])\
  to ([expr {double($x2) / $dbu}] [expr {double($y2) / $dbu}]) um"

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
    puts "clear_edit: $name moved"
  }
}
if {$moved > 0} {
  error "clear_edit: $moved start cells moved"
}
set displacement 0
foreach inst $new_cells {
  lassign [$inst getLocation] x y
  lassign [dict get $first_places [$inst getName]] fx fy
  set displacement [expr {max($displacement, abs($x - $fx) + abs($y - $fy))}]
}
puts "clear_edit: new cells placed at most [expr {double($displacement) / $dbu}] um from their first places"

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
global_route -end_incremental -congestion_report_file $flow_dir/reports/congestion_clear_edit.rpt
set out [open $flow_dir/reports/clear_opened_nets.txt w]
puts $out [join [lsort [dict keys $opened]] "\n"]
close $out
set out [open $flow_dir/reports/clear_new_cells.txt w]
foreach inst $new_cells {
  lassign [$inst getLocation] x y
  puts $out "[$inst getName] [[$inst getMaster] getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]"
}
close $out
puts "clear_edit: [dict size $opened] nets opened"

write_db $flow_dir/6_1_clear_edit.odb
