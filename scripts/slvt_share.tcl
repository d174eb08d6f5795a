set block [ord::get_db_block]
if {$block eq "NULL"} {
  error "slvt_share: no database; run openroad -no_init -db DATABASE -exit scripts/slvt_share.tcl"
}

# the specification's limit, or a tighter budget from SLVT_MAX in percent
set limit 35.0
if {[info exists ::env(SLVT_MAX)]} {
  set limit [expr {min($limit, double($::env(SLVT_MAX)))}]
}

# standard cells by threshold
# macros and the physical-only cells (taps, fillers, decaps) are not counted.
set counts [dict create L 0 SL 0 R 0]
set areas [dict create L 0.0 SL 0.0 R 0.0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL} || [string match ENDCAP* [$master getType]]} {
    continue
  }
  if {![regexp {_ASAP7_75t_(L|SL|R)$} [$master getName] -> tag]} {
    error "slvt_share: [$master getName] has no threshold"
  }
  dict incr counts $tag
  dict set areas $tag [expr {[dict get $areas $tag] + [$master getWidth] * [$master getHeight] / 1e6}]
}

set cells [tcl::mathop::+ {*}[dict values $counts]]
set area [tcl::mathop::+ {*}[dict values $areas]]
if {$cells == 0} {
  error "slvt_share: the database has no standard cells"
}
foreach {tag name} {L LVT SL SLVT R RVT} {
  puts [format "slvt_share: %-4s %6d cells %5.1f%%, %8.1f um2 %5.1f%% of cell area" $name [dict get $counts $tag] \
    [expr {100.0 * [dict get $counts $tag] / $cells}] [dict get $areas $tag] [expr {100.0 * [dict get $areas $tag] / $area}]]
}
set share [expr {100.0 * [dict get $counts SL] / $cells}]
puts [format "slvt_share: SLVT %.1f%% of %d cells, at most %.0f%% allowed" $share $cells $limit]
if {$share > $limit} {
  error "slvt_share: SLVT share over the limit"
}
