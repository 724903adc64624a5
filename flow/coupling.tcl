# Kandy-SSE timing with a chip wire on every reserved M7 track

source flow/setup.tcl

set odb $build_dir/6_final.odb
if {[info exists ::env(COUPLING_ODB)]} {
  set odb $::env(COUPLING_ODB)
}
set coupling $build_dir/coupling
file mkdir $coupling
read_db $odb
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# M7 length of each net that has M7 wiring, in database units
# A net whose only M7 shape is a via's pad is listed with length 0.
proc m7_lengths {block} {
  set lengths {}
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set step [odb::dbWirePathShape]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set length -1
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $step]} {
        set shape [$step cget -shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          if {"M7" in [list [[$via getTopLayer] getName] [[$via getBottomLayer] getName]]} {
            set length [expr {max($length, 0)}]
          }
        } elseif {[[$shape getTechLayer] getName] eq "M7"} {
          set length [expr {max($length, 0) + [$shape getLength]}]
        }
      }
    }
    if {$length >= 0} {
      dict set lengths [$net getName] $length
    }
  }
  return $lengths
}

# A clock net is one of CLOCK type or one that the timer finds in the clock network.
# Names are kept without escapes, as the coupling list from the SPEF gives them.
proc clock_net_names {block} {
  set names {}
  foreach net [sta::find_all_clk_nets] {
    dict set names [string map {\\ {}} [$net getName]] 1
  }
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
      dict set names [string map {\\ {}} [$net getName]] 1
    }
  }
  return $names
}

proc clock_nets_on_m7 {block m7_nets} {
  set clock_names [clock_net_names $block]
  set found {}
  foreach name [dict keys $m7_nets] {
    if {[dict exists $clock_names [string map {\\ {}} $name]]} {
      lappend found $name
    }
  }
  return $found
}

# The SDC is read as it is. Its port delays need the built tree, and a name that matches
# nothing stops the run.
proc read_mode_constraints {mode} {
  set ::clock_tree_built 1
  utl::teeStringBegin
  read_sdc constraints/kandy_sse_$mode.sdc
  set messages [utl::teeStringEnd]
  if {[regexp {WARNING STA-\d+[^\n]*not found} $messages]} {
    utl::error FLW 701 "the $mode SDC names objects that do not exist"
  }
  set_propagated_clock [all_clocks]
}

# Timing session
# The script starts itself once for each mode and set of parasitics, since a session
# holds one mode's constraints.
if {[info exists ::env(COUPLING_RUN)]} {
  set run $::env(COUPLING_RUN)
  set mode $::env(COUPLING_MODE)

  utl::teeStringBegin
  read_spef -corner slow $::env(COUPLING_SLOW_SPEF)
  read_spef -corner fast $::env(COUPLING_FAST_SPEF)
  set messages [utl::teeStringEnd]
  if {[regexp {(WARNING|ERROR) [A-Z]+-\d+} $messages]} {
    utl::error FLW 702 "$run: the SPEF was not read cleanly"
  }
  read_mode_constraints $mode

  report_checks -scenes slow -path_delay max -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew cap fanout} -format full > $coupling/${run}_setup_paths.txt
  report_checks -scenes fast -path_delay min -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew cap fanout} -format full > $coupling/${run}_hold_paths.txt

  set result [dict create clock_nets [clock_nets_on_m7 $block [m7_lengths $block]]]
  foreach {check corner side} {setup slow max hold fast min} {
    set scene [sta::find_scene $corner]
    set ends [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1 -sort_by_slack]
    if {![llength $ends]} {
      utl::error FLW 704 "$run: no $check path at the $corner corner"
    }
    dict set result $check wns [expr {[sta::worst_slack_scene $scene $side] * 1e12}]
    dict set result $check tns [expr {[sta::total_negative_slack_scene_cmd $scene $side] * 1e12}]
    dict set result $check endpoint [get_full_name [[lindex $ends 0] pin]]
  }
  set file [open $coupling/${run}_result.tcl w]
  puts $file $result
  close $file
  exit
}

# Clock nets off M7
# A clock net on M7 fails the run. The analysis still goes on, so that the report shows
# what the fill does to the rest.
set m7_nets [m7_lengths $block]
set m7_length [expr {[tcl::mathop::+ 0 {*}[dict values $m7_nets]] / double($units)}]
utl::info FLW 710 [format "%d nets have %.1f um of M7 wiring" [dict size $m7_nets] $m7_length]
read_mode_constraints func
set clock_nets [clock_nets_on_m7 $block $m7_nets]
if {[llength $clock_nets]} {
  utl::warn FLW 711 "clock nets with M7 wiring: $clock_nets"
}

# Reserved tracks
# Each track must carry the block's M7 obstruction, so that the fill matches the
# reservation that routing saw.
set die [$block getDieArea]
set first [expr {round(0.016 * $units)}]
set pitch [expr {round(0.192 * $units)}]
set obstructed {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "M7"} {
    dict set obstructed [expr {([$box xMin] + [$box xMax]) / 2}] 1
  }
}
set tracks {}
for {set x [expr {[$die xMin] + $first}]} {$x < [$die xMax]} {incr x $pitch} {
  if {![dict exists $obstructed $x]} {
    utl::error FLW 712 "the reserved M7 track at x [expr {$x / double($units)}] um has no obstruction"
  }
  lappend tracks $x
}

# Baseline extraction
# Coupling is kept down to 0 fF. At the default threshold of 0.1 fF, RCX grounds the small
# coupling of our M5 and M6 wires where they cross the fill wires, and no factor could
# reach it.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -coupling_threshold 0
write_spef $coupling/baseline.spef

# Fill wires
# The fill is routed wiring (dbWire) on pinless signal nets. RCX ignores special wiring on
# a signal net, and it warns once for each net that has no pin.
suppress_message RCX 114
set m7 [[ord::get_db_tech] findLayer M7]
set encoder [odb::dbWireEncoder]
foreach x $tracks {
  set net [odb::dbNet_create $block chip_m7_track_[expr {($x - $first) / $pitch}]]
  $net setSigType SIGNAL
  $encoder begin [odb::dbWire_create $net]
  $encoder newPath $m7 ROUTED
  $encoder addPoint $x [$die yMin] 0
  $encoder addPoint $x [$die yMax] 0
  $encoder end
}
utl::info FLW 713 "[llength $tracks] fill wires on M7, [$m7 getWidth] units wide"

# Filled extraction
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -coupling_threshold 0
write_spef $coupling/filled.spef

# Fill coupling by check
# Setup counts the coupling to a fill net twice, for a chip wire that switches against
# ours. Hold counts it not at all, for one that switches with ours.
set setup_factor 2
set hold_factor 0
if {[catch {exec python3 flow/coupling_spef.py $coupling/filled.spef \
      --baseline $coupling/baseline.spef \
      --output $setup_factor $coupling/filled_setup.spef \
      --output $hold_factor $coupling/filled_hold.spef \
      --nets $coupling/fill_coupling.txt} stats]} {
  utl::error FLW 714 "rewriting the filled SPEF failed: $stats"
}
if {[dict get $stats chip_nets] != [llength $tracks]} {
  utl::error FLW 715 "the filled SPEF has [dict get $stats chip_nets] of [llength $tracks] fill nets"
}
if {[dict get $stats coupled_nets] == 0} {
  utl::error FLW 716 "no net couples to a fill net"
}

# Clock nets among them
# The factors bound data nets only. On a clock net the larger factor also delays the
# capture edge, so setup there is not bounded, and the clock share is reported apart.
set clock_names [clock_net_names $block]
set clock_coupled 0
set clock_coupling 0.0
set file [open $coupling/fill_coupling.txt]
while {[gets $file line] >= 0} {
  lassign [split $line] name value
  if {[dict exists $clock_names $name]} {
    incr clock_coupled
    set clock_coupling [expr {$clock_coupling + $value}]
  }
}
close $file

# Timing
foreach parasitics {baseline filled} {
  foreach mode {func shift} {
    set run ${parasitics}_$mode
    set ::env(COUPLING_RUN) $run
    set ::env(COUPLING_MODE) $mode
    if {$parasitics eq "baseline"} {
      set ::env(COUPLING_SLOW_SPEF) $coupling/baseline.spef
      set ::env(COUPLING_FAST_SPEF) $coupling/baseline.spef
    } else {
      set ::env(COUPLING_SLOW_SPEF) $coupling/filled_setup.spef
      set ::env(COUPLING_FAST_SPEF) $coupling/filled_hold.spef
    }
    file delete $coupling/${run}_result.tcl
    if {[catch {exec openroad -no_init -threads [ord::thread_count] -exit [info script] >@ stdout 2>@ stderr}]} {
      utl::error FLW 717 "the timing session $run failed"
    }
    set file [open $coupling/${run}_result.tcl]
    set results($run) [read $file]
    close $file
    set clock_nets [lsort -unique [concat $clock_nets [dict get $results($run) clock_nets]]]
  }
}

# Report
set failures {}
foreach name $clock_nets {
  lappend failures [format "clock net %s has %.3f um of M7 wiring" $name \
    [expr {[dict get $m7_nets $name] / double($units)}]]
}
set report [open $coupling/coupling_report.txt w]
puts $report "Timing with a chip wire on every reserved M7 track"
puts $report ""
puts $report "database         $odb"
puts $report [format "fill wires       %d on M7 at x = 0.016 + 0.192 j um, %.3f um wide, %.3f um high" \
  [llength $tracks] [expr {[$m7 getWidth] / double($units)}] [expr {[$die dy] / double($units)}]]
puts $report [format "our M7 wiring    %d nets, %.1f um" [dict size $m7_nets] $m7_length]
puts $report "clock nets on M7 [expr {[llength $clock_nets] ? $clock_nets : {none}}]"
puts $report [format "fill coupling    %d of our nets, %.1f fF in all, largest %.2f fF (%s)" \
  [dict get $stats coupled_nets] [dict get $stats coupling_ff] [dict get $stats largest_ff] \
  [dict get $stats largest_net]]
puts $report [format "on clock nets    %d nets, %.1f fF" $clock_coupled $clock_coupling]
puts $report [format "other changes    %+.1f fF to ground, %+.1f fF between our own nets" \
  [dict get $stats ground_change_ff] [dict get $stats own_change_ff]]
puts $report ""
puts $report "Slack in ps. Setup is timed at the slow corner with the fill coupling counted twice,"
puts $report "hold at the fast corner with it left out. The other changes count once in both."
foreach mode {func shift} {
  foreach {check corner factor} [list setup slow $setup_factor hold fast $hold_factor] {
    set before [dict get $results(baseline_$mode) $check]
    set after [dict get $results(filled_$mode) $check]
    puts $report ""
    puts $report "$mode mode, $check at the $corner corner, fill coupling times $factor"
    puts $report [format "  %-16s  %9s  %9s  %9s" "" baseline filled change]
    foreach measure {wns tns} {
      puts $report [format "  %-16s  %9.1f  %9.1f  %+9.1f" [string toupper $measure] \
        [dict get $before $measure] [dict get $after $measure] \
        [expr {[dict get $after $measure] - [dict get $before $measure]}]]
    }
    puts $report [format "  %-16s  %d nets, %.1f fF as extracted, largest %.2f fF" "fill coupling" \
      [dict get $stats coupled_nets] [dict get $stats coupling_ff] [dict get $stats largest_ff]]
    puts $report [format "  %-16s  %s" "worst, baseline" [dict get $before endpoint]]
    puts $report [format "  %-16s  %s" "worst, filled" [dict get $after endpoint]]
    if {[dict get $after wns] < 0} {
      lappend failures [format "%s %s slack is %.1f ps with the fill" $mode $check [dict get $after wns]]
    }
  }
}
puts $report ""
if {[llength $failures]} {
  puts $report "FAIL"
  foreach failure $failures {
    puts $report "  $failure"
  }
} else {
  puts $report "PASS"
}
close $report
puts [exec cat $coupling/coupling_report.txt]

if {[llength $failures]} {
  utl::error FLW 718 "coupling run failed: [join $failures {; }]"
}
