set platform $::env(FLOW_HOME)/platforms/asap7
set view $::env(PORT_VIEW)
set corner $::env(PORT_CORNER)
set handoff_dir $::env(HANDOFF_DIR)
set tag [dict get {slow SS fast FF} $corner]

# libraries of one corner
suppress_msg 1212 1111
foreach vt {LVT SLVT RVT} {
  foreach {family release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}_${tag}_nldm_$release.lib.gz
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
}

# the block as its liberty view in the wrapper, or as its netlist with the routed wires
# OpenSTA leaves out the parasitics of a net that reaches a port of an instance, which drops the
# wires behind every input port, so the netlist is linked as the top itself. The wrapper adds
# no logic and keeps the port names, so both are constrained alike.
switch $view {
  liberty {
    read_liberty $handoff_dir/perlite_$corner.lib
    read_verilog scripts/perlite_top.v
    link_design perlite_top
  }
  netlist {
    foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_64x256} {
      read_liberty $platform/lib/NLDM/$macro.lib
    }
    read_verilog $handoff_dir/perlite.v
    link_design perlite
    read_spef $handoff_dir/perlite_$corner.spef
  }
  default {
    error "port_timing: PORT_VIEW is liberty or netlist, not $view"
  }
}

# constraints of the top
read_sdc $::env(PORT_CLOCKS)
read_sdc scripts/perlite_top.sdc
set_propagated_clock [all_clocks]
if {[info exists ::env(PORT_DERATE)] && $::env(PORT_DERATE)} {
  set_timing_derate -early -cell_delay 0.95
  set_timing_derate -late -cell_delay 1.05
  set_timing_derate -early -net_delay 0.95
  set_timing_derate -late -net_delay 1.05
  if {$view eq "netlist"} {
    foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_64x256} {
      set_timing_derate -cell_delay -early 0.90 [get_lib_cells */$macro]
      set_timing_derate -cell_delay -late 1.10 [get_lib_cells */$macro]
    }
  }
}

# port timing
# inputs give their setup and hold slack, outputs their latest and earliest arrival after
# the clock edge at time zero at the top's clock port
proc worst_path {direction port delay} {
  set ends [find_timing_paths $direction [get_ports $port] -path_delay $delay -group_path_count 1]
  if {![llength $ends]} {
    return none
  }
  set end [lindex $ends 0]
  if {$direction eq "-from"} {
    return [format %.1f [sta::time_sta_ui [$end slack]]]
  }
  return [format %.1f [sta::time_sta_ui [$end data_arrival_time]]]
}

set table [open $::env(PORT_OUT) w]
foreach port [lsort -dictionary [lmap port [get_ports *] {get_full_name $port}]] {
  if {$port in {clk s_axi_aclk}} {
    continue
  }
  if {[get_property [get_ports $port] direction] eq "input"} {
    puts $table "$port setup [worst_path -from $port max]"
    puts $table "$port hold [worst_path -from $port min]"
  } else {
    puts $table "$port late [worst_path -to $port max]"
    puts $table "$port early [worst_path -to $port min]"
  }
}
close $table
puts "port_timing: $view at the $corner corner written to $::env(PORT_OUT)"
