source flow/settings.tcl

# liberty at the slow and fast corners
# the SRAMs come with a typical view only, which stands in at both corners; the SDC derates it.
source $platform/liberty_suppressions.tcl

# the kit's fast RVT library of simple cells is a later release whose XOR cells lack some of
# the slow library's arcs; only hold buffers come from it.
suppress_message STA 1111

# the SRAMs' one view is read for both corners, which the timer notes each time.
suppress_message STA 1140
define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
  foreach vt {LVT SLVT RVT} {
    foreach {family release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}_${tag}_nldm_$release.lib.gz
    }
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  }
  foreach macro $macro_masters {
    read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
  }
}

read_db $flow_dir/$input_db.odb

# cells left to the tools
set_dont_use [get_lib_cells $dont_use_cells]

# parasitics
# clock nets are estimated on M5, whose resistance is under half of the kit's average.
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_routing_layers -signal $signal_layers -clock $clock_layers

# constraints
# A constraint that matches nothing only warns in the timer, so its messages are kept and
# any warning stops the stage. After the tree the file is read again with clock_tree_built
# set, so that the port budgets count from the registers' mean clock arrival.
proc read_constraints {} {
  utl::teeStringBegin
  read_sdc constraints/perlite_flow.sdc
  set sdc_messages [utl::teeStringEnd]
  if {[regexp {\[WARNING STA-\d+\][^\n]*} $sdc_messages warning]} {
    error "constraints: $warning"
  }
}
read_constraints
