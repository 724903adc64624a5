# Kandy-SSE hand-off views timed in OpenSTA, one mode at one corner ($CHECK_MODE, $CHECK_CORNER)

set platform $::env(FLOW_HOME)/platforms/asap7
set views $::env(CHECK_VIEWS)
set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set process [dict get {slow SS fast FF} $corner]
set problems {}

# with_output_to_variable runs its script in a scope of its own and hides any error
# there, so the script is passed whole and must reach a closing line.
proc report_of {command} {
  with_output_to_variable text "$command\nputs report_end"
  if {![regexp {^(.*)report_end\n$} $text -> report]} {
    error "no report from: $command"
  }
  return $report
}

# The kit's Liberty has timing groups on output ports, which OpenSTA skips with a warning.
suppress_msg 1212

# Views as the chip reads them
foreach vt {LVT SLVT} {
  foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${process}_nldm_2*]] {
    read_liberty $lib
  }
}
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
read_verilog $views/kandy_sse.v
link_design kandy_sse
read_spef $views/kandy_sse_$corner.spef
read_sdc $views/kandy_sse_${mode}_$corner.sdc

# Block model
# The chip's timing reads the block through its Liberty. The model is read after the
# netlist is linked, so the flat timing below does not use it.
read_liberty $views/kandy_sse_$corner.lib
set conditions [[sta::find_liberty kandy_sse_$corner] default_operating_conditions]
if {$conditions eq "NULL"} {
  lappend problems "the $corner model has no default operating conditions"
} else {
  puts [format "RESULT %-5s %-4s model kandy_sse_$corner read, operating at %.2f V, %.0f C" $mode \
    $corner [$conditions voltage] [$conditions temperature]]
}

# Parasitics
# A driver whose net has no load has nothing to annotate. Clock-tree dummy loads and
# unread inputs are such drivers, and are counted apart.
set report [report_of {report_parasitic_annotation -report_unannotated}]
set unloaded 0
set section ""
foreach line [split [string trim $report] "\n"] {
  set line [string trim $line]
  if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count kind]} {
    set section $kind
    dict set counts $kind $count
    continue
  }
  if {$section eq "" || $line eq ""} {
    lappend problems "parasitics: unexpected line '$line'"
    continue
  }
  # An input port's net carries the port's name.
  if {[get_ports -quiet $line] ne ""} {
    set net [get_nets -quiet $line]
    if {$net eq ""} {
      lappend problems "parasitics: no net for port $line"
      continue
    }
  } elseif {[get_pins -quiet $line] ne ""} {
    set net [get_nets -quiet -of_objects [get_pins $line]]
  } else {
    lappend problems "parasitics: no port or pin named $line"
    continue
  }
  set loads 0
  if {$net ni {"" NULL}} {
    set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
    incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
  }
  if {$section eq "unannotated" && $loads == 0} {
    incr unloaded
  } else {
    lappend problems "parasitics: $section driver $line with $loads loads"
  }
}
if {![info exists counts] || [dict size $counts] != 2} {
  lappend problems "parasitics: the annotation report has no counts"
}

# Constraints
# With scan_en held at 1 the timer disables the clock gates' CLK to GCLK arcs, so in
# shift mode the gated registers have no clock and their endpoints are unconstrained.
# They are counted there, not judged.
set checks {-no_input_delay -no_output_delay -multiple_clock -no_clock -loops -generated_clocks}
if {$mode eq "func"} {
  lappend checks -unconstrained_endpoints
}
# The spare flops (spare_*) have their clock pins tied low. A warning is passed over only
# when every pin that it lists is a spare's and their number is the one that it gives.
set report [report_of [list check_setup -verbose {*}$checks]]
set sections {}
foreach line [split [string trim $report] "\n"] {
  if {[string trim $line] eq ""} continue
  if {[regexp {^\s+(\S+)$} $line -> item] && [llength $sections]} {
    set section [lindex $sections end]
    lset sections end [lappend section $item]
  } else {
    lappend sections [list $line]
  }
}
foreach section $sections {
  set pins [lrange $section 1 end]
  set spares [lsearch -all -regexp $pins {^spare_[^/]+/[^/]+$}]
  if {[regexp {^Warning: There (are|is) (\d+) } [lindex $section 0] -> verb count]
      && $count > 0 && $count == [llength $pins] && [llength $spares] == $count} {
    continue
  }
  foreach line $section {
    lappend problems "constraints: $line"
  }
}
set unconstrained 0
if {$mode ne "func"} {
  set report [report_of {check_setup -unconstrained_endpoints}]
  if {[string trim $report] ne "" && ![regexp {There are (\d+) unconstrained endpoints} $report -> unconstrained]} {
    lappend problems "constraints: unexpected report '[string trim $report]'"
  }
}

# Slack
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded
set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
foreach check {setup hold} value [list $setup $hold] {
  if {$value < 0} {
    lappend problems [format "%s slack %.3f ps is negative" $check $value]
  }
}

# Registers without a clock, the spares left out
set unclocked 0
set registers 0
foreach pin [all_registers -clock_pins] {
  if {[string match spare_* [get_full_name $pin]]} continue
  incr registers
  if {[sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max] eq "NULL"} {
    incr unclocked
  }
}
if {$mode eq "func" && $unclocked > 0} {
  lappend problems "$unclocked register clock pins have no clock"
}

# The session that wrote the SDC timed the routed database with the signed-off functional
# constraints. The views must give the same slack there.
set reference "no layout reference in this mode"
if {$mode eq "func"} {
  set layout [open $::env(BUILD_DIR)/handoff/slack_func_$corner.txt]
  lassign [read $layout] layout_setup layout_hold
  close $layout
  set reference [format "layout %.3f, %.3f" $layout_setup $layout_hold]
  if {abs($setup - $layout_setup) > 0.05 || abs($hold - $layout_hold) > 0.05} {
    lappend problems "slack differs from the layout session's: $reference"
  }
}

puts [format "RESULT %-5s %-4s setup WNS %8.3f ps, hold WNS %7.3f ps (%s)" $mode $corner $setup \
  $hold $reference]
puts [format "RESULT %-5s %-4s %d unloaded drivers without parasitics, %d of %d register clock pins\
  without a clock, %d unconstrained endpoints" $mode $corner $unloaded $unclocked \
  $registers $unconstrained]
foreach problem $problems {
  puts "PROBLEM $problem"
}
if {[llength $problems]} {
  exit 1
}
puts "check_views timing_${mode}_$corner: PASS"
