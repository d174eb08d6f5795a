# clock arrival at a pin for the clock's rising edge, {corner {early late}}
# the edge named is the pin's own, which is falling behind an odd number of inverters
proc arrival {pin {edge rise}} {
  set vertex [lindex [[sta::get_port_pin_error pin $pin] vertices] 0]
  set found {}
  foreach side {min max} {
    set paths [$vertex path_iterator $edge $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> corner clock]} {
        continue
      }
      set time [expr {[$path arrival] * 1e12}]
      if {[dict exists $found $corner $side]} {
        set time [expr {$side eq "min" ? min($time, [dict get $found $corner $side]) : max($time, [dict get $found $corner $side])}]
      }
      dict set found $corner $side $time
      dict set found $corner clock $clock
    }
    $paths finish
  }
  return $found
}
