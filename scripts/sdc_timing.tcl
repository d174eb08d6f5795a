set platform $::env(FLOW_HOME)/platforms/asap7
set handoff_dir $::env(HANDOFF_DIR)
set mode $::env(SDC_MODE)

# both corners, with the srams' one view at each
suppress_msg 1212 1111 1140
define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
  foreach vt {LVT SLVT RVT} {
    foreach {family release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}_${tag}_nldm_$release.lib.gz
    }
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  }
  foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_64x256} {
    read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
  }
}
read_verilog $handoff_dir/perlite.v
link_design perlite
foreach corner {slow fast} {
  read_spef -corner $corner $handoff_dir/perlite_$corner.spef
}

# the hand-off's own constraints, read as they stand
read_sdc $handoff_dir/perlite_$mode.sdc
report_checks -path_delay max -format end -group_path_count 3
report_checks -path_delay min -format end -group_path_count 3
puts [format "sdc_timing: mode %s, setup %.1f ps, hold %.1f ps" $mode \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
