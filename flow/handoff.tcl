source flow/settings.tcl

# one view a session
# with both corners loaded, write_timing_model gives the fast view the slow corner's
# clock-to-output, so a liberty session reads only the corner that it writes. A mode's SDC is
# written with both corners, as the flow times it.
set view $::env(HANDOFF_VIEW)
set final $::env(HANDOFF_DB)
set handoff_dir $::env(HANDOFF_DIR)
set corners [expr {$view in {slow fast} ? [list $view] : {slow fast}}]

source $platform/liberty_suppressions.tcl
suppress_message STA 1111
suppress_message STA 1140
define_corners {*}$corners
foreach corner $corners {
  set tag [dict get {slow SS fast FF} $corner]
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
read_db $flow_dir/$final.odb
foreach corner $corners {
  read_spef -corner $corner $flow_dir/$final.spef
}
set ::clock_tree_built 1
file mkdir $handoff_dir

# mode constraints
# the port budgets are counted from a register near the clock's mean arrival, which the SDC
# finds on the built tree, so the written file names that register's clock pin.
if {$view in {func shift}} {
  read_sdc $::env(HANDOFF_SDC_[string toupper $view])
  set_propagated_clock [all_clocks]
  write_sdc -digits 3 $handoff_dir/perlite_$view.sdc
  exit
}

# constraints without port drivers
# write_timing_model would count the clock port's driving cell into every arc, and a driving
# cell cannot be removed once set, so set_driving_cell does nothing in this session.
proc set_driving_cell {args} {}
read_sdc $::env(HANDOFF_SDC_FUNC)
set_propagated_clock [all_clocks]

# scan_en is left free, so that the view holds the shift paths beside the functional ones
unset_case_analysis [get_ports scan_en]

# liberty and abstract
# the library name carries the revision, since the two revisions' views differ in few values
write_timing_model -scene $view -library_name perlite_$::env(HANDOFF_REVISION)_$view -cell_name perlite \
  $handoff_dir/perlite_$view.lib
if {$view eq "slow"} {
  # not in the flow's own folder, whose LEF files the GDS stream reads beside the DEF's
  file mkdir $flow_dir/abstract
  set abstract $flow_dir/abstract/${final}_abstract.lef
  write_abstract_lef $abstract
  regexp {M(\d+)-M(\d+)} $signal_layers -> bottom top
  set cover {}
  for {set level $bottom} {$level <= $top} {incr level} {
    lappend cover M$level
  }
  exec python3 flow/handoff_lef.py $abstract $flow_dir/$final.def $handoff_dir/perlite.lef \
    --cover {*}$cover >@ stdout 2>@ stderr
}
