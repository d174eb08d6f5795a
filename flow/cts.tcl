set input_db 3_3_placed
source flow/load.tcl
set block [ord::get_db_block]

# sram clock pins
# The srams get a tree of their own behind one buffer, which the tree builder balances against
# the register tree like a clock gate. Once both stand, that buffer is moved up the register tree
# so that the srams are clocked ahead of the registers.
set micron [$block getDbUnitsPerMicron]
set buffer_master [[ord::get_db] findMaster $sram_clock_buffer]
set clock_net [$block findNet clk]
set sram_root [odb::dbInst_create $block $buffer_master sram_clock_root]
set sram_net [odb::dbNet_create $block sram_clock]
$sram_net setSigType CLOCK
[$sram_root findITerm A] connect $clock_net
[$sram_root findITerm Y] connect $sram_net
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    lappend sram_clock_pins $pin
    $pin disconnect
    $pin connect $sram_net
  }
}
set port_box [[$block findBTerm clk] getBBox]
$sram_root setLocation [$port_box xMin] [expr {[[$block getCoreArea] yMin] + 2 * $micron}]
$sram_root setPlacementStatus PLACED

# register trees
# the tree builder's own wire repair would take SLVT buffers, so SLVT is held back until the tree stands.
set_dont_use [get_lib_cells *_ASAP7_75t_SL]
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -repair_clock_nets
unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
set_dont_use [get_lib_cells $dont_use_cells]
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

proc register_mean {clock corner} {
  sta::worst_slack_cmd min
  sta::worst_slack_cmd max
  set total 0.0
  set count 0
  foreach pin [get_pins -of_objects [all_registers -clock $clock -edge_triggered] -filter "is_clock"] {
    if {![string match SDFH* [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    set total [expr {$total + ([arrival $pin $corner min] + [arrival $pin $corner max]) / 2}]
    incr count
  }
  return [expr {$total / $count}]
}

# sram clock offset
# The sram tree's root buffer takes its clock from the register tree net, on the way from the
# port to the registers, that puts the srams the wanted offset ahead at the fast corner, where
# the offset is smallest. Offsets count from the registers' early arrival to the srams' late
# one, so that the derates are in them.
proc register_early {corner} {
  sta::worst_slack_cmd min
  sta::worst_slack_cmd max
  set total 0.0
  set count 0
  foreach pin [get_pins -of_objects [all_registers -clock clk -edge_triggered] -filter "is_clock"] {
    if {![string match SDFH* [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    set total [expr {$total + [arrival $pin $corner min]}]
    incr count
  }
  return [expr {$total / $count}]
}
proc sram_offsets {corner} {
  set early [register_early $corner]
  set offsets {}
  foreach pin $::sram_clock_pins {
    lappend offsets [expr {$early - [arrival [get_pins "[[$pin getInst] getName]/clk"] $corner max]}]
  }
  return $offsets
}

# the sram tree's own delay, from its root's input to the latest sram
set least_offset [tcl::mathfunc::min {*}[sram_offsets fast]]
set root_input [$sram_root findITerm A]
set root_arrival [arrival [get_pins sram_clock_root/A] fast max]
set sram_tree_delay [expr {[register_early fast] - $least_offset - $root_arrival}]
set wanted [expr {[register_early fast] - $sram_clock_offset - $sram_tree_delay}]

# register tree nets from the port to the registers, with their drivers' arrival
set feeds {}
set pending [list $clock_net]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    lappend feeds [list $net [arrival [get_pins "[[$driver getInst] getName]/Y"] fast max]]
  } else {
    lappend feeds [list $net 0.0]
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] ne "A" || ![string match BUF* [[$inst getMaster] getName]] || $inst eq $sram_root} {
      continue
    }
    set next [[$inst findITerm Y] getNet]
    if {$next ne "NULL"} {
      lappend pending $next
    }
  }
}

# the latest feed that is early enough, and nearest to the tree's root among equals
set best ""
set best_arrival -1
foreach feed $feeds {
  lassign $feed net time
  if {$time <= $wanted && $time > $best_arrival} {
    set best $net
    set best_arrival $time
  }
}
if {$best eq ""} {
  error "cts: no register tree net is early enough to feed the sram tree"
}
$root_input disconnect
$root_input connect $best
estimate_parasitics -placement
foreach corner {fast slow} {
  set offsets [sram_offsets $corner]
  puts [format "cts: sram tree fed from %s, srams %.1f to %.1f ps ahead of the registers at the %s corner" \
    [$best getName] [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] $corner]
}

# aclk against clk
# The aclk tree has a hundredth of the sinks and comes out much shorter. Buffers are put in
# series at its root until its mean arrival meets that of clk at the slow corner.
set aclk_root [[$block findBTerm s_axi_aclk] getNet]
lassign [pin_location [lindex [$aclk_root getITerms] 0]] root_x root_y
estimate_parasitics -placement
set shortfall [expr {[register_mean clk slow] - [register_mean aclk slow]}]
set stage_delay 0
set stages 0
while {$shortfall > $stage_delay / 2} {
  set net_name aclk_delay_$stages
  insert_buffer -buffer_cell $aclk_delay_buffer -net [$aclk_root getName] -location [list $root_x $root_y] \
    -buffer_name aclk_delay_$stages -net_name $net_name
  incr stages
  estimate_parasitics -placement
  set remaining [expr {[register_mean clk slow] - [register_mean aclk slow]}]
  set stage_delay [expr {($shortfall - $remaining)}]
  set shortfall $remaining
  if {$stages > 40} {
    error "cts: aclk still $shortfall ps short of clk after $stages delay buffers"
  }
}
puts [format "cts: %d delay buffers on aclk, %+.1f ps against clk (slow), %+.1f ps (fast)" $stages \
  [expr {-$shortfall}] [expr {[register_mean aclk fast] - [register_mean clk fast]}]]

# legal places for the new buffers
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min

write_db $flow_dir/4_1_cts.odb
