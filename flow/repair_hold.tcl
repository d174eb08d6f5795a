# hold repair in each mode, with RVT buffers
# The flow's constraints leave scan_en free, so that placement and the tree see the shift paths.
# Sign-off holds it at 0 in func and at 1 in shift, and so never times the paths through scan_en's
# own tree into the SE pins; timed with scan_en free they took hold buffers in route_4 that no
# mode needs. Hold is therefore repaired with scan_en at each mode's value.
proc repair_hold_by_mode {margin} {
  set fast_buffers [get_lib_cells {*_ASAP7_75t_L *_ASAP7_75t_SL}]
  set_dont_use $fast_buffers
  foreach {mode scan_enable} {func 0 shift 1} {
    set_case_analysis $scan_enable [get_ports scan_en]
    puts "hold repair in mode $mode"
    report_worst_slack -min
    repair_timing -hold -hold_margin $margin -allow_setup_violations
  }
  unset_case_analysis [get_ports scan_en]
  unset_dont_use $fast_buffers
  set_dont_use [get_lib_cells $::dont_use_cells]
}
