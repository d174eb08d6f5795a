yosys -import

set sources $::env(SOURCES)
set models $::env(MODELS)
set formal $::env(FORMAL)
set output $::env(OUTPUT)
set mutant $::env(MUTANT)
set start $::env(START)

# names of the selected objects, without their module
proc selected {selection} {
  global output
  tee -q -o $output/select.txt select -list {*}$selection
  set handle [open $output/select.txt]
  set names {}
  foreach line [split [string trim [read $handle]] "\n"] {
    if {$line ne ""} {
      lappend names [string range $line [expr {[string first / $line] + 1}] end]
    }
  }
  close $handle
  return $names
}

# faults as the mutation check reports them: the unit proved, a cell found from a named wire, then the port,
# bit and stuck value
# The wire patterns use ? for brackets, since select reads brackets as a character class.
set slot25 "sorted_list/w:g_entry?25?.subtable %a %ci1 w:* %d %ci1:+\[D\] %ci1 w:* %d t:\$mux %i"
set faults [dict create \
  slot25_subtable [list sorted_list $slot25 A 4 const1] \
  reset_seen [list control_unit "control_unit/w:u_axi_front.core_reset_seen %a %ci1 w:* %d" Q 0 const1] \
  wready_hold [list control_unit "control_unit/w:u_csr.core_reset_hold %a %co1 control_unit/t:\$not %i control_unit/a:src=*axi_front.v:111* %i" A 0 const0] \
  command_address [list control_unit "control_unit/t:\$or control_unit/a:src=*axi_front.v:162* %i" B 0 const1] \
  way0_key_enable [list perlite {perlite/g_lane?0?.u_lane_back.u_way0_key.u_macro} ce_in 0 const1] \
  way0_enable [list perlite "perlite/w:g_lane?0?.u_lane_back.way0_enable %a %ci1 w:* %d" Y 0 const1] \
  rule_bucket [list perlite "perlite/w:u_csr.table_bucket %a %ci1 w:* %d %ci1:+\[D\] %ci1 w:* %d t:\$mux %i" S 0 const1] \
]

# faults of the same kinds that change an output, for the self-test
set faults [dict merge $faults [dict create \
  slot25_subtable_low [list sorted_list $slot25 A 4 const0] \
  reset_seen_low [list control_unit "control_unit/w:u_axi_front.core_reset_seen %a %ci1 w:* %d" Q 0 const0] \
  command_address_low [list control_unit "control_unit/t:\$or control_unit/a:src=*axi_front.v:162* %i" B 0 const0] \
]]
set fault [dict get $faults $mutant]
set unit [lindex $fault 0]

# design with the macro and clock gate models
read_verilog $formal/icg_model.v
if {$unit eq "perlite"} {
  foreach macro {fakeram7_64x256 fakeram_256x128 fakeram_256x64} {
    read_slang --top $macro $models/$macro.v
  }
  set names {clock_gate sram_way_key sram_way_rest sram_desc key_ingress key_store sorted_list scheduler lane_front lane_back result_egress axi_front csr perlite}
} elseif {$unit eq "control_unit"} {
  set names {clock_gate axi_front csr}
} else {
  set names [list clock_gate $unit]
}
set files {}
foreach name $names {
  lappend files $sources/$name.v
}
if {$unit eq "control_unit"} {
  lappend files $formal/control_unit.v
}
read_slang --top $unit --ignore-assertions {*}$files
read_verilog -formal $formal/${unit}_harness.v
hierarchy -check -top ${unit}_harness
yosys proc
opt_clean

# macro arrays cut out
# The read word is left free and the write port becomes an output, so that both designs read the same word
# only while they write the same words.
if {$unit eq "perlite"} {
  foreach macro {fakeram7_64x256 fakeram_256x128 fakeram_256x64} {
    yosys cd $macro
    yosys rename [lindex [selected {t:$memwr_v2 %ci1:+[EN] t:$memwr_v2 %d}] 0] write_enable
    yosys rename [lindex [selected {t:$memrd_v2 %co1:+[DATA] t:$memrd_v2 %d}] 0] read_word
    delete {t:$memrd_v2} {t:$memwr_v2}
    expose w:write_enable
    expose -input w:read_word
    yosys cd ..
  }
  opt_clean
}

# fault with its control wire
set cells [selected [lindex $fault 1]]
if {[llength $cells] != 1} {
  error "mutant $mutant: [llength $cells] cells found"
}
set cell [lindex $cells 0]
mutate -mode [lindex $fault 4] -module $unit -cell $cell -port [lindex $fault 2] -portbit [lindex $fault 3] -ctrl mutant 1 1

# one clock for the formal steps, and the starting state
flatten
if {$unit eq "perlite"} {
  expose {w:u_perlite.*.u_macro.write_enable} {w:u_perlite.*.u_macro.addr_in} {w:u_perlite.*.u_macro.wd_in}
}
memory
opt_clean
setundef -undriven -expose
clk2fflogic
if {$start eq "any"} {
  techmap -max_iter 1 -map $formal/seed_map.v {t:$ff}
  setundef -undriven -expose
}
setundef -zero -init
opt_clean
tee -o $output/check.txt check

# miter of the design without and with the fault
copy ${unit}_harness gold
copy ${unit}_harness gate
delete ${unit}_harness
delete -input gold/w:mutant
delete -input gate/w:mutant
yosys cd gold
connect -set mutant 1'0
yosys cd ..
yosys cd gate
connect -set mutant 1'1
yosys cd ..
miter -equiv -flatten gold gate miter
hierarchy -top miter
delete {t:$scopeinfo}
techmap
opt -fast
aigmap
setundef -zero
opt_clean
tee -o $output/stat.txt stat
write_aiger -zinit -map $output/miter.map $output/miter.aig
