set input_db 3_3_placed
source flow/load.tcl
set block [ord::get_db_block]

# clock tree
# The srams are clocked ahead of the registers so that their 50 ps input hold is met without
# hold buffers; the offset is the wanted margin at the fast corner, derates in. Their one view
# reads the same at every corner while the trees slow down, so the offset grows at the slow
# corner and eats the hold of their read paths. The trunks are SLVT, which reaches the far groups
# with the fewest delay buffers at the root, and those are SLVT too, whose delay grows least from
# the fast to the slow corner. A group's own delay buffers are RVT, whose delay grows most.
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set sram_clock_offset 70
set sram_clock_step 20
set sram_clock_buffer BUFx16f_ASAP7_75t_SL
set sram_trunk_step 130
set sram_delay_buffer BUFx2_ASAP7_75t_R
set root_delay_buffer BUFx4_ASAP7_75t_SL
set aclk_delay_buffer BUFx2_ASAP7_75t_L

# sram clock pins
# The tree builder would put the srams on the macro tree of the clock gates and balance it
# against the registers. They are taken off the clock for the register trees and get trees of
# their own afterwards.
set micron [$block getDbUnitsPerMicron]
set clock_net [$block findNet clk]
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    lappend sram_clock_pins $pin
    $pin disconnect
  }
}

# register trees
# the tree builder's own wire repair would take SLVT buffers, so SLVT is held back until the tree stands.
set_dont_use [get_lib_cells *_ASAP7_75t_SL]
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -balance_levels -repair_clock_nets

unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
set_dont_use [get_lib_cells $dont_use_cells]

# registers on branch nets
# The tree builder can leave a register on a net that also drives the next level's buffers. Such a
# register is clocked a buffer earlier than its neighbours: in route_5, key_c4[156] of lane 2 came
# 57.8 ps ahead of the clk registers' mean at the slow corner, over the port-skew bar of 5%, and
# result_hit of lane 1 44.5 ps ahead. Each goes to the leaf net of the nearest buffer below it.
proc tree_buffers {net} {
  set buffers {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm getIoType] eq "INPUT" && [string match clkbuf_* [$inst getName]]} {
      lappend buffers $inst
    }
  }
  return $buffers
}
proc nearest_inst {insts x y} {
  set best ""
  foreach inst $insts {
    lassign [$inst getLocation] inst_x inst_y
    set distance [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  return $best
}
proc branch_registers {} {
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK" || [llength [tree_buffers $net]] == 0} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm getIoType] eq "INPUT" && [[$inst getMaster] isSequential] &&
          ![string match ICG* [[$inst getMaster] getName]]} {
        lappend found $iterm
      }
    }
  }
  return $found
}
set moved_registers 0
foreach iterm [branch_registers] {
  lassign [[$iterm getInst] getLocation] x y
  set net [$iterm getNet]
  while {[llength [set buffers [tree_buffers $net]]] > 0} {
    set net [[[nearest_inst $buffers $x $y] findITerm Y] getNet]
  }
  puts "cts: [[$iterm getInst] getName] moved from [[$iterm getNet] getName] to [$net getName]"
  $iterm disconnect
  $iterm connect $net
  incr moved_registers
}
puts "cts: $moved_registers registers moved from branch nets to leaf nets"

set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}
proc pin_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [um $x] [um $y]]
}

# clock arrival of a rising edge at a pin, at one corner, early or late
proc arrival {pin corner side} {
  set vertex [lindex [[sta::get_port_pin_error pin $pin] vertices] 0]
  set found {}
  set paths [$vertex path_iterator rise $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp "^\\S+ $corner \\S+ \\S+ \\^ \\(clock prop\\)" [$path tag]]} {
      lappend found [expr {[$path arrival] * 1e12}]
    }
  }
  $paths finish
  if {![llength $found]} {
    error "cts: no clock arrival at [get_full_name $pin]"
  }
  return [expr {$side eq "min" ? [tcl::mathfunc::min {*}$found] : [tcl::mathfunc::max {*}$found]}]
}

# every eighth register clock pin, which gives the tree's mean within a picosecond
proc register_sample {clock} {
  if {![info exists ::register_sample($clock)]} {
    set pins {}
    set index 0
    foreach pin [get_pins -of_objects [all_registers -clock $clock -edge_triggered] -filter "is_clock"] {
      if {[string match SDFH* [get_property [get_cells -of_objects $pin] ref_name]] && [incr index] % 8 == 0} {
        lappend pins $pin
      }
    }
    set ::register_sample($clock) $pins
  }
  return $::register_sample($clock)
}

proc register_mean {clock corner} {
  sta::worst_slack_cmd min
  sta::worst_slack_cmd max
  set total 0.0
  set count 0
  foreach pin [register_sample $clock] {
    set total [expr {$total + ([arrival $pin $corner min] + [arrival $pin $corner max]) / 2}]
    incr count
  }
  return [expr {$total / $count}]
}

# sram trees
# The srams of a lane's ways, and each descriptor sram, form a group. A trunk of buffers every
# sram_trunk_step um brings the clock from the port to the group's middle, and each sram has a
# buffer of its own in front of its clock pin, driven by the trunk's last buffer. Offsets count
# from the registers' early arrival to the srams' late one at the fast corner, where the offset is
# smallest, so that the derates are in them.
proc register_early {corner} {
  sta::worst_slack_cmd min
  sta::worst_slack_cmd max
  set total 0.0
  set count 0
  foreach pin [register_sample clk] {
    set total [expr {$total + [arrival $pin $corner min]}]
    incr count
  }
  return [expr {$total / $count}]
}
proc group_offset {group corner early} {
  sta::worst_slack_cmd min
  sta::worst_slack_cmd max
  set least 1e9
  foreach pin [dict get $::groups $group] {
    set late [arrival [get_pins "[[$pin getInst] getName]/clk"] $corner max]
    set least [expr {min($least, $early - $late)}]
  }
  return $least
}
proc place_buffer {name x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $::sram_clock_buffer] $name]
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  return $inst
}
# a net never takes the name of the buffer that drives it, because the written netlist would then
# hold a cell and a wire of one name, which Yosys refuses
proc clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] ${name}_net]
  $net setSigType CLOCK
  return $net
}
# a buffer between the loads and their net, whose input is returned
proc insert_before {loads master name x y} {
  set block [ord::get_db_block]
  set net [[lindex $loads 0] getNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $buffer setLocation [expr {round($x)}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
  set output [clock_net $name]
  foreach load $loads {
    $load disconnect
    $load connect $output
  }
  [$buffer findITerm Y] connect $output
  [$buffer findITerm A] connect $net
  return [$buffer findITerm A]
}
# the reverse of insert_before, for a buffer with one load, whose load is returned
proc remove_before {input} {
  set buffer [$input getInst]
  set net [$input getNet]
  set output [[$buffer findITerm Y] getNet]
  set load [lindex [lsearch -all -inline -not -exact [$output getITerms] [$buffer findITerm Y]] 0]
  odb::dbInst_destroy $buffer
  $load disconnect
  $load connect $net
  odb::dbNet_destroy $output
  return $load
}

set groups {}
foreach pin $sram_clock_pins {
  set name [[$pin getInst] getName]
  if {![regexp {g_lane\\?\[(\d+)\\?\]\.u_lane_(front|back)} $name -> lane side]} {
    error "cts: no lane in $name"
  }
  dict lappend groups lane${lane}_$side $pin
}

set port_box [[$block findBTerm clk] getBBox]
set start_x [$port_box xMin]
set start_y [expr {[[$block getCoreArea] yMin] + 2 * $micron}]
set step [expr {$sram_trunk_step * $micron}]
set gap [expr {round(($macro_halo + $pin_keepout) * $micron)}]
set heads {}
set delays {}
foreach group [dict keys $groups] {
  dict set delays $group {}
  set x_sum 0
  set y_sum 0
  foreach pin [dict get $groups $group] {
    lassign [$pin getAvgXY] - x y
    incr x_sum $x
    incr y_sum $y
  }
  set count [llength [dict get $groups $group]]
  set middle_x [expr {$x_sum / $count}]
  set middle_y [expr {$y_sum / $count}]

  # the trunk ends in the channel in front of the pin nearest the group's middle
  set nearest 1e12
  foreach pin [dict get $groups $group] {
    lassign [$pin getAvgXY] - x y
    set distance [expr {abs($x - $middle_x) + abs($y - $middle_y)}]
    if {$distance < $nearest} {
      set nearest $distance
      set group_x [expr {[[$pin getInst] getOrient] eq "MY" ? $x + $gap : $x - $gap}]
      set group_y $y
    }
  }

  # trunk along x, then along y, with its last buffer at the group
  set length [expr {abs($group_x - $start_x) + abs($group_y - $start_y)}]
  set stages [expr {int(ceil($length / double($step))) + 1}]
  set previous ""
  for {set i 0} {$i < $stages} {incr i} {
    set along [expr {$i * $length / double($stages - 1)}]
    set run_x [expr {abs($group_x - $start_x)}]
    if {$along <= $run_x} {
      set x [expr {$start_x + ($group_x > $start_x ? $along : -$along)}]
      set y $start_y
    } else {
      set x $group_x
      set y [expr {$start_y + ($group_y > $start_y ? 1 : -1) * ($along - $run_x)}]
    }
    set buffer [place_buffer sram_trunk_${group}_$i $x $y]
    if {$previous ne ""} {
      set net [clock_net sram_trunk_${group}_$i]
      [$previous findITerm Y] connect $net
      [$buffer findITerm A] connect $net
    } else {
      [$buffer findITerm A] connect $clock_net
      dict set heads $group [$buffer findITerm A]
    }
    set previous $buffer
  }
  set group_net [clock_net sram_clock_$group]
  [$previous findITerm Y] connect $group_net

  # each sram's own buffer in front of its clock pin keeps the pins' load off the trunk's wire
  set leaf 0
  foreach pin [dict get $groups $group] {
    lassign [$pin getAvgXY] - x y
    set leaf_x [expr {[[$pin getInst] getOrient] eq "MY" ? $x + $gap : $x - $gap}]
    set leaf_buffer [place_buffer sram_leaf_${group}_$leaf $leaf_x $y]
    [$leaf_buffer findITerm A] connect $group_net
    set leaf_net [clock_net sram_leaf_${group}_$leaf]
    [$leaf_buffer findITerm Y] connect $leaf_net
    $pin connect $leaf_net
    incr leaf
  }
}

# trunk buffers that fell on a macro go to the nearest free site, and so do the tree's buffers
detailed_placement
estimate_parasitics -placement

# offsets
# Every group ends between the offset and a step above it at the fast corner. A group more than a
# step over gets a delay buffer at its trunk's head. A group under the offset gives back its last
# delay buffer, and when it has none, a buffer in series at the register trees' root, after the
# trunks branch off, brings every group ahead. Legalizing new buffers can move the tree's own, so
# every round is timed on legal places.
set root_loads {}
foreach iterm [$clock_net getITerms] {
  if {![string match sram_* [[$iterm getInst] getName]] && [$iterm isInputSignal]} {
    lappend root_loads $iterm
  }
}
lassign [[lindex $root_loads 0] getAvgXY] - root_x root_y
set root_delays 0
set added 0
for {set round 1} {1} {incr round} {
  if {$round > 40} {
    error "cts: the sram offsets do not settle in 40 rounds"
  }
  set early [register_early fast]
  set short {}
  set long {}
  foreach group [dict keys $groups] {
    set offset [group_offset $group fast $early]
    if {$offset < $sram_clock_offset} {
      lappend short $group
    } elseif {$offset >= $sram_clock_offset + $sram_clock_step} {
      lappend long $group
    }
  }
  if {[llength $short]} {
    set root_needed 0
    foreach group $short {
      if {[llength [dict get $delays $group]]} {
        dict set heads $group [remove_before [dict get $heads $group]]
        dict set delays $group [lrange [dict get $delays $group] 0 end-1]
      } else {
        set root_needed 1
      }
    }
    if {$root_needed} {
      if {$root_delays >= 6} {
        error "cts: the srams are short of the offset after $root_delays delay buffers at the root"
      }
      set root_loads [list [insert_before $root_loads $root_delay_buffer clk_root_delay_$root_delays $root_x $root_y]]
      incr root_delays
    }
  } elseif {[llength $long]} {
    foreach group $long {
      set head [dict get $heads $group]
      lassign [$head getAvgXY] - x y
      set head [insert_before [list $head] $sram_delay_buffer sram_delay_${group}_$added $x $y]
      incr added
      dict set heads $group $head
      dict lappend delays $group $head
    }
  } else {
    break
  }
  detailed_placement
  estimate_parasitics -placement
}
puts "cts: sram offsets settled in $round rounds, $root_delays delay buffers at the register trees' root"
set early [register_early fast]
set early_slow [register_early slow]
foreach group [dict keys $groups] {
  puts [format "cts: srams of %s behind %d trunk delay buffers, %.1f ps ahead of the registers at the fast corner, %.1f at the slow one" \
    $group [llength [dict get $delays $group]] [group_offset $group fast $early] [group_offset $group slow $early_slow]]
  if {[group_offset $group fast $early] < $sram_clock_offset} {
    error "cts: srams of $group are less than $sram_clock_offset ps ahead once placed"
  }
}

# aclk against clk
# The aclk tree has a hundredth of the sinks and comes out much shorter. Buffers are put in
# series at its root until its mean arrival meets that of clk at the slow corner.
set aclk_root [[$block findBTerm s_axi_aclk] getNet]
set aclk_loads {}
foreach iterm [$aclk_root getITerms] {
  if {[$iterm isInputSignal]} {
    lappend aclk_loads $iterm
  }
}
lassign [[lindex $aclk_loads 0] getAvgXY] - root_x root_y
estimate_parasitics -placement
set shortfall [expr {[register_mean clk slow] - [register_mean aclk slow]}]
set stages 0
set batch 2
set gained 0.0
set start [register_mean aclk slow]
while {$batch > 0} {
  for {set i 0} {$i < $batch} {incr i} {
    set aclk_loads [list [insert_before $aclk_loads $aclk_delay_buffer aclk_delay_$stages $root_x $root_y]]
    incr stages
  }
  estimate_parasitics -placement
  set gained [expr {[register_mean aclk slow] - $start}]
  set stage_delay [expr {$gained / $stages}]
  if {$stages > 60 || $stage_delay <= 0} {
    error "cts: aclk still [expr {$shortfall - $gained}] ps short of clk after $stages delay buffers"
  }
  set batch [expr {int(($shortfall - $gained) / $stage_delay / 2 + 0.5)}]
}
detailed_placement
estimate_parasitics -placement
puts [format "cts: %d delay buffers on aclk, %+.1f ps against clk at the slow corner, %+.1f ps at the fast one" \
  $stages [expr {[register_mean aclk slow] - [register_mean clk slow]}] \
  [expr {[register_mean aclk fast] - [register_mean clk fast]}]]

# legal places for the new buffers
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min

set left [branch_registers]
if {[llength $left] > 0} {
  error "cts: [llength $left] registers on branch nets, such as [[[lindex $left 0] getInst] getName]"
}
write_db $flow_dir/4_1_cts.odb
