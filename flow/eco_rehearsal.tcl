# ECO reroute rehearsal on the routed block, with no change to the netlist

source flow/setup.tcl
source flow/eco_route.tcl
read_db $build_dir/6_final.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set reports $build_dir/reports
file mkdir $reports

# Release timing
define_process_corner -ext_model_index 0 X
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/6_final.spef
}
proc slack_figures {} {
  set figures {}
  foreach {corner check} {slow max fast min} {
    lappend figures [format %.1f [expr {[sta::worst_slack_scene [sta::find_scene $corner] $check] * 1e12}]]
  }
  return $figures
}
set release_slack [slack_figures]

eco_open $build_dir/6_final.odb

# Nets to reroute
# The clock leaf that drives the radar_alert register, the data net of that register,
# the signal net with the most pins in the densest part of the core, the net with the
# most loads on a pin of the bank 1 macro, and the longest signal net.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}
proc net_span {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs] < 2} {
    return 0
  }
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

set alert_net [[$block findBTerm radar_alert] getNet]
set alert_register [[driver_of $alert_net] getInst]
while {![[$alert_register getMaster] isSequential]} {
  foreach iterm [$alert_register getITerms] {
    if {[$iterm isInputSignal]} {
      set alert_register [[driver_of [$iterm getNet]] getInst]
      break
    }
  }
}
foreach iterm [$alert_register getITerms] {
  if {[$iterm isClocked]} {
    set clock_leaf [$iterm getNet]
  } elseif {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "D"} {
    set alert_data [$iterm getNet]
  }
}

# Densest 10 um square by standard-cell area
set bin [expr {10 * [$block getDbUnitsPerMicron]}]
set area [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isCore]} continue
  lassign [$inst getLocation] x y
  dict incr area "[expr {$x / $bin}] [expr {$y / $bin}]" [expr {[$master getWidth] * [$master getHeight] / 1000}]
}
set densest [lindex [lsort -stride 2 -index 1 -integer -decreasing $area] 0]
set dense_net NULL
set dense_pins 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} continue
  set inside 1
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getLocation] x y
    if {"[expr {$x / $bin}] [expr {$y / $bin}]" ne $densest} {
      set inside 0
      break
    }
  }
  if {$inside && [$net getITermCount] > $dense_pins} {
    set dense_net $net
    set dense_pins [$net getITermCount]
  }
}

set macro_net NULL
foreach iterm [[$block findInst u_bank1.u_regfile] getITerms] {
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
  if {$macro_net eq "NULL" || [$net getITermCount] > [$macro_net getITermCount]} {
    set macro_net $net
  }
}

set long_net NULL
set long_span 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  set span [net_span $net]
  if {$span > $long_span} {
    set long_net $net
    set long_span $span
  }
}

set chosen [list $clock_leaf $alert_data $dense_net $macro_net $long_net]
foreach net $chosen role {clock_leaf alert_data dense macro long} {
  utl::info FLW 72 [format "%-10s %s, %d pins, span %.1f um" $role [$net getName] \
    [$net getITermCount] [expr {[net_span $net] / double([$block getDbUnitsPerMicron])}]]
}

# No-change edit
# Each chosen net's first load pin is disconnected and connected again, as an edit
# reconnects the pins of the ECO's touched nets. eco_reroute then takes the chosen nets'
# wiring off and routes them while every other net is held, as it does for the ECO.
foreach net $chosen {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $net
      break
    }
  }
}

eco_place
set violations [eco_reroute $chosen $reports/eco_rehearsal_drc.rpt]

# Checks
set faults {}
set rerouted [eco_changed_nets]
set names [lsort [lmap net $rerouted {$net getName}]]
utl::info FLW 73 "[llength $rerouted] nets rerouted: $names"
if {$violations} {
  lappend faults "$violations routing violations"
}
set kept_rerouted {}
foreach net $rerouted {
  if {$net ni $chosen} {
    lappend kept_rerouted [$net getName]
  }
}
if {[llength $kept_rerouted]} {
  lappend faults "[llength $kept_rerouted] nets rerouted that no edit touched: [lsort $kept_rerouted]"
}
set open {}
foreach net [concat $chosen $rerouted] {
  if {[eco_net_is_open $net]} {
    lappend open [$net getName]
  }
}
set open [lsort -unique $open]
if {[llength $open]} {
  lappend faults "[llength $open] open nets: $open"
}
set high [eco_nets_above_range]
if {[llength $high]} {
  lappend faults "[llength $high] nets with wiring on M7: [lmap net $high {$net getName}]"
}
set antenna_nets [check_antennas -report_file $reports/eco_rehearsal_antennas.txt]
if {$antenna_nets} {
  lappend faults "$antenna_nets nets with antenna violations"
}

# Verdict
# The database is written first, so that a failed rehearsal can be looked at. Timing
# follows only a clean reroute, because an open net stops the SPEF reader.
write_db $build_dir/eco_rehearsal.odb
set result [open $reports/eco_rehearsal_result.txt w]
puts $result "nets unrouted  [llength $chosen]"
puts $result "nets changed   [llength $rerouted], of them untouched [llength $kept_rerouted]"
puts $result "violations     $violations"
puts $result "open nets      [llength $open]"
puts $result "nets on M7     [llength $high]"
puts $result "antenna nets   $antenna_nets"
if {[llength $faults]} {
  puts $result "ECO REHEARSAL FAIL: [join $faults {, }]"
  close $result
  puts [exec cat $reports/eco_rehearsal_result.txt]
  utl::error FLW 75 "the rehearsal failed: [join $faults {, }]"
}

# Timing on extracted parasitics
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/eco_rehearsal.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/eco_rehearsal.spef
}
set timing_stage eco_rehearsal
source flow/timing_report.tcl
set rehearsal_slack [slack_figures]
utl::info FLW 74 "setup WNS at SS and hold WNS at FF (ps): release $release_slack, rerouted $rehearsal_slack"

puts $result "slack (ps)     setup SS / hold FF, release $release_slack, rerouted $rehearsal_slack"
puts $result "ECO REHEARSAL PASS: [llength $chosen] nets rerouted, no other net changed, no violation, no open net, nothing on M7"
close $result
puts [exec cat $reports/eco_rehearsal_result.txt]
