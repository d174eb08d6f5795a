source flow/settings.tcl

read_lef $tech_lef
foreach tag $threshold_tags {
  read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $platform/lef/$macro.lef
}
read_verilog $flow_dir/1_synth.v
link_design perlite

# swap flops for scan flops
# the kit's scan flops have two more pins than the plain ones, so odb cannot swap the master
# in place; each flop is rebuilt under its own name with the same connections.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} $master_name -> drive tag]} {
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$tag]
  set name [$inst getName]
  set connections {}
  foreach pin {CLK D QN} {
    lappend connections $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}

set left 0
foreach inst [$block getInsts] {
  if {[regexp {^DFF} [[$inst getMaster] getName]]} {
    incr left
  }
}
puts "scan: $swapped flops swapped, $left plain flops left"
if {$left > 0 || $swapped == 0} {
  error "scan: every flop must be a DFFHQN that has a scan twin"
}

write_db $flow_dir/2_1_scan.odb
