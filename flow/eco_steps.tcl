# Placement, repair and comparison steps of an ECO on a routed block, beside the
# reroute steps of flow/eco_route.tcl

source flow/clock_sinks.tcl

# Slack of every endpoint and clock arrival of every register. The reports come first,
# since they bring the arrivals up to date.
proc eco_snapshot {base} {
  foreach {check scene} {max slow min fast} {
    report_checks -scenes $scene -path_delay $check -group_path_count 1000000 -endpoint_path_count 1 \
      -format end > $base.$check.txt
  }
  set out [open $base.arrivals.txt w]
  puts $out "# pin corner early_ps late_ps"
  foreach pin [all_registers -clock_pins] {
    set arrivals [rise_arrivals $pin clk]
    if {![llength $arrivals]} {
      set arrivals [rise_arrivals $pin pclk]
    }
    dict for {corner pair} $arrivals {
      puts $out [format "%s %s %.2f %.2f" [get_full_name $pin] $corner {*}$pair]
    }
  }
  close $out
}

# Each cell starts on the site grid of the nearest row, in that row's orientation.
proc snap_to_row {cell} {
  set block [ord::get_db_block]
  lassign [$cell getLocation] x y
  set best ""
  foreach row [$block getRows] {
    lassign [$row getOrigin] row_x row_y
    set distance [expr {abs($row_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $row
      set best_distance $distance
    }
  }
  lassign [$best getOrigin] row_x row_y
  set site_width [[$best getSite] getWidth]
  set x [expr {$row_x + round(double($x - $row_x) / $site_width) * $site_width}]
  $cell setOrient [$best getOrient]
  $cell setLocation $x $row_y
}

# Legalise the given cells next to where they stand, with every other cell locked.
# eco_open has taken the fill out, so the free sites of the first route are open.
proc eco_legalise {cells} {
  set block [ord::get_db_block]
  foreach cell $cells {
    snap_to_row $cell
    $cell setPlacementStatus PLACED
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {$inst ni $cells && [$inst getPlacementStatus] eq "PLACED"} {
      lappend locked $inst
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  utl::info FLW 320 "[llength $cells] cells legalised"
}

# Repair of the new nets, on placement estimates
# repair_design runs with every release 1.0 instance and net don't-touch, and with 30%
# margins on slew and load, since a new net routed on a full block detours more than its
# estimate: the first ECO run passed repair and then broke the 320 ps slew limit by 30 ps
# on a NAND2 driving across from the tracker to the report flops. Timing repair
# is not run: it works on every endpoint of the block, and its moves tried to rewire
# release 1.0's nets. Hold at the new and rewired register inputs is mended here
# instead, one buffer at a time ahead of the pin, until the estimate clears
# eco_hold_margin. That margin is 5 ps above the flow's, since placement estimates of
# hold at FF came out up to 10.8 ps above the extracted slack in run r09, against the
# 7 ps that the flow's margin allows after global routing.
proc iterm_pin {iterm} {
  return [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# Slack in the platform's ps
proc hold_slack {iterm} {
  set paths [find_timing_paths -to [iterm_pin $iterm] -path_delay min -scenes fast]
  if {![llength $paths]} {
    return 1e9
  }
  return [get_property [lindex $paths 0] slack]
}

proc setup_slack {iterm} {
  set paths [find_timing_paths -to [iterm_pin $iterm] -path_delay max -scenes slow]
  if {![llength $paths]} {
    return 1e9
  }
  return [get_property [lindex $paths 0] slack]
}

proc eco_repair {endpoints dont_touch cells} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set_layer_ranges
  estimate_parasitics -placement

  foreach object $dont_touch {
    $object setDoNotTouch 1
  }
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
  }
  repair_design -slew_margin 30 -cap_margin 30
  foreach object $dont_touch {
    $object setDoNotTouch 0
  }

  set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
  set added {}
  set count 0
  foreach iterm $endpoints {
    for {set round 0} {$round < 8} {incr round} {
      set slack [hold_slack $iterm]
      if {$slack >= $::eco_hold_margin} break
      set net [$iterm getNet]
      set buffer [odb::dbInst_create $block $buffer_master $::prefix.hold_$count]
      set output [odb::dbNet_create $block $::prefix.hold_net_$count]
      $iterm disconnect
      $iterm connect $output
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $output
      $buffer setLocation {*}[[$iterm getInst] getLocation]
      $buffer setPlacementStatus PLACED
      lappend added $buffer
      incr count
      estimate_parasitics -placement
    }
  }
  foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]] && $inst ni $added} {
      lappend added $inst
    }
  }
  utl::info FLW 321 "repair added [llength $added] cells, $count of them hold buffers"

  # Resized cells may overlap their neighbours, so every new cell is legalised again.
  eco_legalise [concat $cells $added]

  set report [open $::reports/eco_endpoints_placed.txt w]
  puts $report "# endpoint setup_slow_ps hold_fast_ps, on placement estimates"
  foreach iterm $endpoints {
    puts $report [format "%s %.1f %.1f" [[$iterm getInst] getName]/[[$iterm getMTerm] getName] \
      [setup_slack $iterm] [hold_slack $iterm]]
  }
  close $report
  return $added
}

