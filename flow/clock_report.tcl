# Clock skew, insertion delay and clock-pin slew at each corner, by branch
# Sourced into a timed session. $clock_stage names the report.

if {![info exists clock_stage]} {
  set clock_stage 4_cts
}
sta::worst_slack_cmd max

source flow/clock_sinks.tcl

set report [open $build_dir/reports/${clock_stage}_clock.txt w]
puts $report "Clock latency (rise, propagated, with derates) at every register clock pin, in ps."
puts $report "Skew is the latest late arrival less the earliest early arrival over the sinks.\n"
foreach clock {clk pclk} {
  set sinks {}
  set slews {}
  foreach pin [all_registers -clock_pins -clock $clock] {
    if {[string match ICG* [[[[sta::sta_to_db_pin $pin] getInst] getMaster] getName]] || [spare_sink $pin]} continue
    set branch [clock_branch $pin]
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {![dict exists $slews $branch] || $slew > [lindex [dict get $slews $branch] 0]} {
      dict set slews $branch [list $slew [get_full_name $pin]]
    }
    dict for {corner pair} [rise_arrivals $pin $clock] {
      dict lappend sinks $corner [list $branch {*}$pair [get_full_name $pin]]
    }
  }
  foreach corner [lsort [dict keys $sinks]] {
    set entries [dict get $sinks $corner]
    set early [lsort -real -index 1 $entries]
    set late [lsort -real -index 2 $entries]
    set earliest [lindex $early 0]
    set latest [lindex $late end]
    puts $report [format "%s %s: %d sinks, insertion %.1f to %.1f, skew %.1f" $clock $corner [llength $entries] \
      [lindex $earliest 1] [lindex $latest 2] [expr {[lindex $latest 2] - [lindex $earliest 1]}]]
    puts $report "  earliest [lindex $earliest 3]"
    puts $report "  latest   [lindex $latest 3]"
    set branches {}
    foreach entry $entries {
      dict lappend branches [lindex $entry 0] [expr {([lindex $entry 1] + [lindex $entry 2]) / 2}]
    }
    foreach branch [lsort [dict keys $branches]] {
      set values [lsort -real [dict get $branches $branch]]
      puts $report [format "  %-32s %5d sinks, mean %.1f, from %.1f to %.1f" $branch [llength $values] \
        [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [lindex $values 0] [lindex $values end]]
    }
  }

  # Clock-pin slew, the worst over both corners
  foreach branch [lsort [dict keys $slews]] {
    lassign [dict get $slews $branch] slew pin
    puts $report [format "%s %-32s worst clock-pin slew %.1f at %s" $clock $branch $slew $pin]
  }
  puts $report ""
}
close $report
puts [exec cat $build_dir/reports/${clock_stage}_clock.txt]
