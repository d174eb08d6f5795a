set flow_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "build/flow"}]
set work [expr {[info exists ::env(CELL_SELFTEST_DIR)] ? $::env(CELL_SELFTEST_DIR) : "$flow_dir/cell_report_selftest"}]
set threads [expr {[info exists ::env(REPORT_THREADS)] ? $::env(REPORT_THREADS) : 2}]
set unknown_master UNKNOWN_ASAP7_75t_R

# damaged copy
# One inserted HB delay cell, a hold buffer by its kind, takes a master of the same outline and
# pins that no Liberty view holds, so the report can give it no kind and its kinds fall one short
# of the threshold count.
# The copy is edited in a database of its own, apart from the timer, which cannot take a master
# made after it has read the libraries.
file delete -force $work
file mkdir $work/damaged
set db [odb::dbDatabase_create]
odb::read_db $db $flow_dir/6_final.odb
set block [[$db getChip] getBlock]
set victim ""
foreach inst [$block getInsts] {
  if {[string match HB*xp67_ASAP7_75t_R [[$inst getMaster] getName]] && [$inst getSourceType] eq "TIMING"} {
    set victim $inst
    break
  }
}
if {$victim eq ""} {
  error "cell report self-test: $flow_dir/6_final.odb holds no inserted HB delay cell"
}
set model [$victim getMaster]
set master [odb::dbMaster_create [$model getLib] $unknown_master]
$master setType CORE
$master setWidth [$model getWidth]
$master setHeight [$model getHeight]
$master setSite [$model getSite]
foreach mterm [$model getMTerms] {
  odb::dbMTerm_create $master [$mterm getName] [$mterm getIoType] [$mterm getSigType]
}
$master setFrozen
$victim swapMaster $master
set victim_name [$victim getName]

# Its wires are dropped, so that the report estimates parasitics from placement instead of reading
# the SPEF, which takes most of its time. No kind depends on the wires.
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
odb::write_db $db $work/damaged/6_final.odb
puts "damaged copy: $victim_name is a $unknown_master in $work/damaged/6_final.odb"

# the report in a session of its own, with its exit status and log
proc report {dir log} {
  set ::env(FLOW_DIR) $dir
  set status 0
  if {[catch {exec openroad -no_init -threads $::threads -exit scripts/cell_report.tcl >& $log} message options]} {
    lassign [dict get $options -errorcode] class pid code
    if {$class ne "CHILDSTATUS"} {
      error "cell report self-test: the report did not run: $message"
    }
    set status $code
  }
  set file [open $log]
  set text [read $file]
  close $file
  return [list $status $text]
}

# the damaged copy must fail on its kinds, not on a crash
lassign [report $work/damaged $work/damaged.log] status text
foreach line [regexp -all -inline -line {^FAIL .*$} $text] {
  puts "damaged copy: $line"
}
set expected [list "FAIL $victim_name is a $unknown_master, which has no Liberty view, so its kind is unknown" \
  "FAIL kinds hold "]
set failures {}
if {$status == 0} {
  lappend failures "the report passed on the damaged copy"
}
foreach line $expected {
  if {[string first $line $text] < 0} {
    lappend failures "the report's log lacks \"$line\""
  }
}
if {![regexp {cell report: \d+ failures} $text]} {
  lappend failures "the report did not end on its own failures"
}

# the database itself must pass
lassign [report $flow_dir $work/undamaged.log] status text
puts "undamaged database: exit status $status"
if {$status != 0} {
  lappend failures "the report failed on $flow_dir/6_final.odb"
}

if {[llength $failures]} {
  error "cell report self-test: [join $failures {; }] (logs in $work)"
}
puts "cell report self-test: fails on the damaged copy and passes on $flow_dir/6_final.odb"
