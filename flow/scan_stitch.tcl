source flow/settings.tcl

set input_db 3_1_global_place
read_db $flow_dir/$input_db.odb
set db [ord::get_db]
set block [ord::get_db_block]

source flow/scan_domains.tcl

# flop order
# The flops of one clock are ordered in a serpentine of horizontal bands. A band is sqrt(3A/n)
# tall, which for evenly spread flops makes the mean steps along and across a band equal.
proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc serpentine {insts} {
  set x_min inf
  set y_min inf
  set x_max -inf
  set y_max -inf
  foreach inst $insts {
    lassign [center $inst] x y
    set x_min [expr {min($x_min, $x)}]
    set y_min [expr {min($y_min, $y)}]
    set x_max [expr {max($x_max, $x)}]
    set y_max [expr {max($y_max, $y)}]
  }
  set band [expr {max(1.0, sqrt(3.0 * ($x_max - $x_min) * ($y_max - $y_min) / [llength $insts]))}]
  set keyed {}
  foreach inst $insts {
    lassign [center $inst] x y
    set row [expr {int(($y - $y_min) / $band)}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

proc port_distance {inst port} {
  lassign [center $inst] x y
  set box [[$::block findBTerm $port] getBBox]
  return [expr {abs($x - ([$box xMin] + [$box xMax]) / 2) + abs($y - ([$box yMin] + [$box yMax]) / 2)}]
}

set clk_flops {}
set aclk_flops {}
foreach inst $flops {
  if {[dict get $domain $inst] eq "clk"} {
    lappend clk_flops $inst
  } else {
    lappend aclk_flops $inst
  }
}
if {[llength $clk_flops] < 7 || [llength $aclk_flops] == 0} {
  error "scan_stitch: [llength $clk_flops] clk flops and [llength $aclk_flops] aclk flops"
}

# chains 0 to 6 balanced on clk, chain 7 on aclk
set clk_order [serpentine $clk_flops]
set count [llength $clk_order]
set chains {}
set first 0
for {set k 0} {$k < 7} {incr k} {
  set length [expr {$count / 7 + ($k < $count % 7)}]
  lappend chains [lrange $clk_order $first [expr {$first + $length - 1}]]
  incr first $length
}
lappend chains [serpentine $aclk_flops]

# chain ends
# Each chain starts at its end nearer to its scan input. A chain that would end on the first
# register of a crossing ends instead on the last register before it that is not one.
set moved 0
for {set k 0} {$k < 8} {incr k} {
  set chain [lindex $chains $k]
  if {[port_distance [lindex $chain end] scan_in\[$k\]] < [port_distance [lindex $chain 0] scan_in\[$k\]]} {
    set chain [lreverse $chain]
  }
  if {[dict get $crossing [lindex $chain end]]} {
    for {set i [expr {[llength $chain] - 2}]} {$i >= 0} {incr i -1} {
      if {![dict get $crossing [lindex $chain $i]]} {
        break
      }
    }
    if {$i < 0} {
      error "scan_stitch: chain $k holds crossing registers only"
    }
    set chain [concat [lreplace $chain $i $i] [list [lindex $chain $i]]]
    incr moved
  }
  lset chains $k $chain
}

# scan outputs leave their tie cell
set tie_nets {}
for {set k 0} {$k < 8} {incr k} {
  set bterm [$block findBTerm scan_out\[$k\]]
  set net [$bterm getNet]
  if {$net ne "NULL"} {
    lappend tie_nets $net
    $bterm disconnect
  }
}
foreach net [lsort -unique $tie_nets] {
  set driver [$net getFirstOutput]
  if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0 && $driver ne "NULL" &&
      [[[$driver getInst] getMaster] getType] in {CORE_TIELOW CORE_TIEHIGH}} {
    set tie [$driver getInst]
    odb::dbNet_destroy $net
    odb::dbInst_destroy $tie
  }
}

# stitch
# Each scan port gets its own buffer at its pin, as the other ports have. SDFHx1 has QN only,
# so every flop inverts the shifted bit and a chain of odd length inverts from scan_in to scan_out.
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
set core [$block getCoreArea]
proc port_buffer {name port} {
  set box [[$::block findBTerm $port] getBBox]
  set x [expr {min(max([$box xMin], [$::core xMin]), [$::core xMax] - [$::buffer_master getWidth])}]
  set y [expr {min(max([$box yMin], [$::core yMin]), [$::core yMax] - [$::buffer_master getHeight])}]
  set inst [odb::dbInst_create $::block $::buffer_master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

for {set k 0} {$k < 8} {incr k} {
  set chain [lindex $chains $k]

  set input_buffer [port_buffer scan_in_buffer_$k scan_in\[$k\]]
  [$input_buffer findITerm A] connect [[$block findBTerm scan_in\[$k\]] getNet]
  set net [odb::dbNet_create $block scan_in_buffered_$k]
  [$input_buffer findITerm Y] connect $net

  foreach inst $chain {
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block [$inst getName]_scan_out]
      [$inst findITerm QN] connect $net
    }
  }

  set output_buffer [port_buffer scan_out_buffer_$k scan_out\[$k\]]
  [$output_buffer findITerm A] connect $net
  set port_net [odb::dbNet_create $block scan_out\[$k\]]
  [$output_buffer findITerm Y] connect $port_net
  [$block findBTerm scan_out\[$k\]] connect $port_net
}

# every scan input is stitched and every scan enable comes from scan_en
set failures 0
foreach inst [$block getInsts] {
  set iterm [$inst findITerm SI]
  if {$iterm ne "NULL" && [$iterm getNet] eq "NULL"} {
    puts "scan_stitch: [$inst getName] is on no chain"
    incr failures
  }
  set iterm [$inst findITerm SE]
  if {$iterm eq "NULL"} {
    continue
  }
  set net [$iterm getNet]
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
      set net NULL
    } else {
      set net [[[$driver getInst] findITerm A] getNet]
    }
  }
  if {$net eq "NULL" || [[lindex [$net getBTerms] 0] getName] ne "scan_en"} {
    puts "scan_stitch: SE of [$inst getName] does not come from scan_en"
    incr failures
  }
}
if {$failures > 0} {
  error "scan_stitch: $failures pins wrongly connected"
}

# chain report and order
set receivers [llength [lsearch -all [dict values $crossing] 1]]
puts "scan_stitch: [llength $flops] flops, $receivers first registers of a crossing, $moved chain ends moved off one"
set chain_file [open $flow_dir/scan_chains_placed.txt w]
for {set k 0} {$k < 8} {incr k} {
  set chain [lindex $chains $k]
  set clock [dict get $domain [lindex $chain 0]]
  set length [llength $chain]
  set wire 0
  for {set i 1} {$i < $length} {incr i} {
    lassign [center [lindex $chain [expr {$i - 1}]]] x0 y0
    lassign [center [lindex $chain $i]] x1 y1
    set wire [expr {$wire + abs($x1 - $x0) + abs($y1 - $y0)}]
  }
  set inverted [expr {$length % 2}]
  puts [format "scan_stitch: chain %d on %s, %d flops, %.0f um between flops, inverted %d" \
    $k $clock $length [expr {$wire / 1000.0}] $inverted]
  puts $chain_file "chain $k $clock $length $inverted"
  set position 0
  foreach inst $chain {
    if {[dict get $domain $inst] ne $clock} {
      error "scan_stitch: chain $k mixes clocks"
    }
    puts $chain_file "flop $k $position [string map {\\ {}} [$inst getName]]"
    incr position
  }
}
close $chain_file

# supply pins of the port buffers
global_connect

write_db $flow_dir/3_1b_scan_stitch.odb
