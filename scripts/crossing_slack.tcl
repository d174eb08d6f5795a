set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(CROSSING_CORNER)
set tag [dict get {slow SS fast FF} $corner]

# one corner a session, with the srams' one view
suppress_msg 1212 1111 1140
foreach vt {LVT SLVT RVT} {
  foreach {family release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}_${tag}_nldm_$release.lib.gz
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_64x256} {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_verilog $::env(CROSSING_NETLIST)
link_design $::env(CROSSING_TOP)

# the loads are set by the sdc, so the spef is read after it
read_sdc $::env(CROSSING_SDC)
read_spef $::env(CROSSING_SPEF)

# worst slack of the paths between the two clocks, registers and ports alike
proc crossing {from to delay} {
  set paths [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $delay \
    -group_path_count 1 -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    error "crossing_slack: no $delay path from $from to $to"
  }

  # the slack is read before the report, which frees the paths found
  set slack [sta::time_sta_ui [[lindex $paths 0] slack]]
  report_checks -from [get_clocks $from] -to [get_clocks $to] -path_delay $delay -format full_clock_expanded -digits 1
  return $slack
}
set clk_setup [crossing clk aclk max]
set clk_hold [crossing clk aclk min]
set aclk_setup [crossing aclk clk max]
set aclk_hold [crossing aclk clk min]
puts [format "crossing_slack: %s, clk to aclk setup %.1f ps hold %.1f ps, aclk to clk setup %.1f ps hold %.1f ps" \
  $corner $clk_setup $clk_hold $aclk_setup $aclk_hold]

# s_axi_aclk later than clk at the pins helps clk-to-aclk setup and aclk-to-clk hold
puts [format "crossing_slack: %s, s_axi_aclk may arrive up to %.1f ps after clk and %.1f ps before it" \
  $corner [expr {min($clk_hold, $aclk_setup)}] [expr {min($clk_setup, $aclk_hold)}]]
