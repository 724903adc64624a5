# Branch and clock arrival of a register's clock pin

# Spare flops (spare_*) have their clock pins tied low and are never clock sinks.
proc spare_sink {pin} {
  return [string match spare_* [[[sta::sta_to_db_pin $pin] getInst] getName]]
}

# Branch of a sink: the clock gate it sits behind, "macros", or "free"
proc clock_branch {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  if {[[[$iterm getInst] getMaster] isBlock]} {
    return macros
  }
  set net [$iterm getNet]
  while {[llength [$net getBTerms]] == 0} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return unknown
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      return [$driver getName]
    }
    if {![regexp {^(BUF|INV|CKINV)} $master]} {
      return unknown
    }
    set net [[$driver findITerm A] getNet]
  }
  return free
}

# Rise arrivals at a pin: {corner {min max}} for one clock
proc rise_arrivals {pin clock} {
  set found {}
  set vertex [lindex [$pin vertices] 0]
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> corner name]} continue
      if {$name ne $clock} continue
      set time [expr {[$path arrival] * 1e12}]
      set index [expr {$side eq "min" ? 0 : 1}]
      if {![dict exists $found $corner]} {
        dict set found $corner [list $time $time]
      }
      set pair [dict get $found $corner]
      set old [lindex $pair $index]
      lset pair $index [expr {$side eq "min" ? min($old, $time) : max($old, $time)}]
      dict set found $corner $pair
    }
    $paths finish
  }
  return $found
}
