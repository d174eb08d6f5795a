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
# the base by default, or the ECO's database with its own constraints
set final [expr {[info exists ::env(HANDOFF_DB)] ? $::env(HANDOFF_DB) : "6_final"}]
set sdc_file [expr {[info exists ::env(HANDOFF_SDC)] ? $::env(HANDOFF_SDC) : "constraints/perlite_flow.sdc"}]
set handoff_dir [expr {[info exists ::env(HANDOFF_DIR)] ? $::env(HANDOFF_DIR) : "$flow_dir/handoff"}]
read_db $flow_dir/$final.odb
read_spef -corner $corner $flow_dir/$final.spef

# constraints without port drivers
# write_timing_model would count the clock port's driving cell into every arc, and a driving
# cell cannot be removed once set, so set_driving_cell does nothing in this session.
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# views
file mkdir $handoff_dir
write_timing_model -scene $corner -library_name perlite_$corner -cell_name perlite $handoff_dir/perlite_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef $handoff_dir/perlite.lef
}
