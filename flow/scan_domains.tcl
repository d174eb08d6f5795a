# clock domains
set domain_of_port {clk clk s_axi_aclk aclk}

proc clock_domain {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT" && [dict exists $::domain_of_port [$bterm getName]]} {
        return [dict get $::domain_of_port [$bterm getName]]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set master [[[$driver getInst] getMaster] getName]
    if {[regexp {^ICG} $master]} {
      set net [[[$driver getInst] findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set net [[[$driver getInst] findITerm A] getNet]
    } else {
      error "scan_stitch: clock of [[$iterm getInst] getName] passes through $master"
    }
  }
  error "scan_stitch: clock of [[$iterm getInst] getName] comes from no clock port"
}

set flops {}
set domain [dict create]
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] eq "NULL"} {
    continue
  }
  lappend flops $inst
  dict set domain $inst [clock_domain [$inst findITerm CLK]]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set domain $inst [clock_domain [$inst findITerm clk]]
  }
}

# crossing registers
# A register is the first of a crossing when its D cone reaches a register or macro of the other
# clock. The crossings are timed paths without synchronizers, and no chain is allowed to end on one.
proc source_domains {net} {
  if {$net eq "NULL"} {
    return {}
  }
  set id [$net getId]
  if {[info exists ::net_domains($id)]} {
    return $::net_domains($id)
  }
  set ::net_domains($id) {}
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return {}
  }
  set inst [$driver getInst]
  set master [$inst getMaster]
  if {[dict exists $::domain $inst]} {
    set result [list [dict get $::domain $inst]]
  } elseif {[$master isSequential] || [$master getType] ne "CORE"} {
    set result {}
  } else {
    set result {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set result [lsort -unique [concat $result [source_domains [$iterm getNet]]]]
      }
    }
  }
  set ::net_domains($id) $result
  return $result
}

set crossing [dict create]
foreach inst $flops {
  set sources [source_domains [[$inst findITerm D] getNet]]
  dict set crossing $inst [expr {[llength [lsearch -all -inline -not -exact $sources [dict get $domain $inst]]] > 0}]
}
