source flow/settings.tcl

# one corner a session
# With both corners loaded, write_timing_model gives the fast view the slow corner's
# clock-to-output, so this session reads only the corner that it writes.
set corner $::env(HANDOFF_CORNER)
set tag [dict get {slow SS fast FF} $corner]
source $platform/liberty_suppressions.tcl
suppress_message STA 1111
define_corners $corner
foreach vt {LVT SLVT RVT} {
  foreach {family release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}_${tag}_nldm_$release.lib.gz
  }
  read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
}
foreach macro $macro_masters {
  read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
}
read_db $flow_dir/6_final.odb
read_spef -corner $corner $flow_dir/6_final.spef

# constraints without port drivers
# write_timing_model would count the clock port's driving cell into every arc, and a driving
# cell cannot be removed once set, so set_driving_cell does nothing in this session.
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc constraints/perlite_flow.sdc
set_propagated_clock [all_clocks]

# views
file mkdir $flow_dir/handoff
write_timing_model -scene $corner -library_name perlite_$corner -cell_name perlite $flow_dir/handoff/perlite_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef $flow_dir/handoff/perlite.lef
}
