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
  for {set round 1} {$round <= 3} {incr round} {
    set short 0
    foreach iterm $endpoints {
      for {set step 0} {$step < 8} {incr step} {
        set slack [hold_slack $iterm]
        if {$slack >= $::eco_hold_margin} break
        incr short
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
    # Added and resized cells may overlap their neighbours: those go to sites of their
    # own, and every other new cell stays where eco_site put it.
    eco_site [concat $cells $added] 10000 1
    estimate_parasitics -placement
    if {$round > 1 && !$short} break
  }
  utl::info FLW 321 "repair added [llength $added] cells, $count of them hold buffers"

  set report [open $::reports/eco_endpoints_placed.txt w]
  puts $report "# endpoint setup_slow_ps hold_fast_ps, on placement estimates"
  foreach iterm $endpoints {
    puts $report [format "%s %.1f %.1f" [[$iterm getInst] getName]/[[$iterm getMTerm] getName] \
      [setup_slack $iterm] [hold_slack $iterm]]
  }
  close $report
  return $added
}


# Sites clear of kept wiring
# The reroute holds every kept net as fixed wiring (flow/eco_route.tcl), and the router
# checks nothing between two fixed shapes. A new cell's M1 or M2 shape beside a kept wire
# therefore stays a short that only sign-off sees, and a pin that no M2 landing clear of
# kept wiring reaches makes the router name a kept net, which is then routed too. Where
# detailed placement put the new cells (record of run r12), 36 kept nets had wiring on a
# new flop's pin or obstruction and 74 within twice the layer's spacing, all of it on the
# 15 scan flops, the only new cells with M2 shapes, and the router named 13 more kept
# nets for pin access. eco_site places each new cell on the free site, within a radius of
# where it stands, with first the fewest kept nets too close to its M1 and M2 shapes, then
# the fewest signal pins without a clear M2 landing, then the shortest move. Sites in the
# row's orientation and in its mirror about the y axis are both tried; the kit's sites
# allow both.

# Whether two boxes on a layer are too close to be legal as two nets' shapes: closer
# than the layer's spacing across its direction where they run side by side or end to
# end within twice that spacing (end-to-end spacing is 31 nm on M1 and M2), or corners
# closer than the 20 nm of the corner rule.
proc eco_too_close {horizontal a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set gx [expr {max($bx0 - $ax1, $ax0 - $bx1)}]
  set gy [expr {max($by0 - $ay1, $ay0 - $by1)}]
  if {$horizontal} {
    set along $gx
    set across $gy
  } else {
    set along $gy
    set across $gx
  }
  return [expr {($across < $::eco_site_spacing && $along < 2 * $::eco_site_spacing)
                || ($across >= 0 && $along >= 0
                    && $across * $across + $along * $along < $::eco_site_corner * $::eco_site_corner)}]
}

# Index of the kept nets' M1 and M2 shapes (segments, vias by their outline on both
# metals, and the router's patches) inside a window, by layer, row band and 1 um column.
# Nets named in skip are to be routed and are left out.
proc eco_site_index {window skip} {
  lassign $window wx0 wy0 wx1 wy1
  set ::eco_site_window $window
  set ::eco_site_shapes [dict create]
  set ::eco_site_spacing [[[ord::get_db_tech] findLayer M2] getSpacing]
  set ::eco_site_corner 20
  set reach [expr {2 * $::eco_site_spacing}]
  set skipped [dict create]
  foreach net $skip {
    dict set skipped [$net getName] 1
  }
  set block [ord::get_db_block]
  set count 0
  set nets 0
  dict for {name shapes} $::eco_start_wires {
    if {[dict exists $skipped $name]} continue
    set near 0
    foreach shape $shapes {
      lassign $shape layers x0 y0 x1 y1
      if {$x1 < $wx0 || $x0 > $wx1 || $y1 < $wy0 || $y0 > $wy1} continue
      if {"M1" in $layers || "M2" in $layers} {
        set near 1
        break
      }
    }
    if {!$near} continue
    incr nets
    foreach shape [concat $shapes [eco_patch_boxes [$block findNet $name]]] {
      lassign $shape layers x0 y0 x1 y1
      if {$x1 < $wx0 || $x0 > $wx1 || $y1 < $wy0 || $y0 > $wy1} continue
      foreach layer $layers {
        if {$layer ni {M1 M2}} continue
        for {set r [expr {($y0 - $reach) / $::eco_row_height}]} {$r <= ($y1 + $reach) / $::eco_row_height} {incr r} {
          for {set c [expr {($x0 - $reach) / 1000}]} {$c <= ($x1 + $reach) / 1000} {incr c} {
            dict lappend ::eco_site_shapes $layer,$r,$c [list $x0 $y0 $x1 $y1 $name]
          }
        }
        incr count
      }
    }
  }
  utl::info FLW 340 "[format %.1f [expr {($wx1 - $wx0) / 1000.0}]] x [format %.1f [expr {($wy1 - $wy0) / 1000.0}]] um window: $count M1 and M2 shapes of $nets kept nets"
}

# A master's M1 and M2 shapes in an orientation, relative to its origin: signal pins and
# obstructions as {layer x0 y0 x1 y1}, and the M1 shapes of each signal pin
proc eco_site_master {master orient} {
  set key [$master getName]/$orient
  if {[info exists ::eco_site_masters($key)]} {
    return $::eco_site_masters($key)
  }
  set width [$master getWidth]
  set height [$master getHeight]
  set boxes {}
  set pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set pin {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL" || [$layer getName] ni {M1 M2}} continue
        lappend boxes [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {[$layer getName] eq "M1"} {
          lappend pin [lrange [lindex $boxes end] 1 4]
        }
      }
    }
    if {[llength $pin]} {
      lappend pins $pin
    }
  }
  foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {$layer eq "NULL" || [$layer getName] ni {M1 M2}} continue
    lappend boxes [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set flip_x [expr {$orient in {MY R180}}]
  set flip_y [expr {$orient in {MX R180}}]
  set turn [list]
  foreach box $boxes {
    lassign $box layer x0 y0 x1 y1
    if {$flip_x} {
      lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1
    }
    if {$flip_y} {
      lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1
    }
    lappend turn [list $layer $x0 $y0 $x1 $y1]
  }
  set turned_pins {}
  foreach pin $pins {
    set turned {}
    foreach box $pin {
      lassign $box x0 y0 x1 y1
      if {$flip_x} {
        lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1
      }
      if {$flip_y} {
        lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1
      }
      lappend turned [list $x0 $y0 $x1 $y1]
    }
    lappend turned_pins $turned
  }
  set ::eco_site_masters($key) [list $turn $turned_pins]
  return $::eco_site_masters($key)
}

# A site's cost: the kept nets too close to the cell's shapes, and its signal pins with
# no M2 landing clear of kept wiring. A landing is a V1 on the pin's M1 at an M2 track
# with 27 nm of M2 on each side (M2's shortest segment is 37 nm). The count of nets
# stops once it passes limit.
proc eco_site_cost {master orient x y limit} {
  lassign [eco_site_master $master $orient] boxes pins
  set reach [expr {2 * $::eco_site_spacing}]
  set ox0 [expr {$x - $reach}]
  set oy0 [expr {$y - $reach}]
  set ox1 [expr {$x + [$master getWidth] + $reach}]
  set oy1 [expr {$y + [$master getHeight] + $reach}]
  set near(M1) {}
  set near(M2) {}
  set seen [dict create]
  for {set r [expr {$oy0 / $::eco_row_height}]} {$r <= $oy1 / $::eco_row_height} {incr r} {
    for {set c [expr {$ox0 / 1000}]} {$c <= $ox1 / 1000} {incr c} {
      foreach layer {M1 M2} {
        if {![dict exists $::eco_site_shapes $layer,$r,$c]} continue
        foreach shape [dict get $::eco_site_shapes $layer,$r,$c] {
          lassign $shape kx0 ky0 kx1 ky1
          if {$kx1 < $ox0 || $kx0 > $ox1 || $ky1 < $oy0 || $ky0 > $oy1 || [dict exists $seen $layer,$shape]} continue
          dict set seen $layer,$shape 1
          lappend near($layer) $shape
        }
      }
    }
  }
  set nets {}
  foreach box $boxes {
    lassign $box layer bx0 by0 bx1 by1
    incr bx0 $x
    incr bx1 $x
    incr by0 $y
    incr by1 $y
    foreach shape $near($layer) {
      lassign $shape kx0 ky0 kx1 ky1 net
      if {[eco_too_close [expr {$layer eq "M2"}] [list $bx0 $by0 $bx1 $by1] [list $kx0 $ky0 $kx1 $ky1]] && $net ni $nets} {
        lappend nets $net
        if {[llength $nets] > $limit} {
          return [list $nets 0]
        }
      }
    }
  }
  set blocked 0
  set half [expr {[[[ord::get_db_tech] findLayer M2] getWidth] / 2}]
  foreach pin $pins {
    set reached 0
    foreach box $pin {
      lassign $box x0 y0 x1 y1
      set xc [expr {$x + ($x0 + $x1) / 2}]
      set first [lsearch -bisect -integer $::eco_m2_tracks [expr {$y + $y0 + $half - 1}]]
      for {set i [expr {$first + 1}]} {$i < [llength $::eco_m2_tracks]} {incr i} {
        set track [lindex $::eco_m2_tracks $i]
        if {$track + $half > $y + $y1} break
        set pad [list [expr {$xc - 27 - $half}] [expr {$track - $half}] [expr {$xc + 27 + $half}] [expr {$track + $half}]]
        set clear 1
        foreach shape $near(M2) {
          if {[eco_too_close 1 $pad [lrange $shape 0 3]]} {
            set clear 0
            break
          }
        }
        if {$clear} {
          set reached 1
          break
        }
      }
      if {$reached} break
    }
    if {!$reached} {
      incr blocked
    }
  }
  return [list $nets $blocked]
}

# Rows and the M2 tracks
proc eco_site_rows {} {
  set block [ord::get_db_block]
  set ::eco_site_rows [dict create]
  foreach row [$block getRows] {
    lassign [$row getOrigin] x y
    set site [$row getSite]
    set ::eco_row_height [$site getHeight]
    set box [$row getBBox]
    dict lappend ::eco_site_rows $y [list [$box xMin] [$box xMax] [$row getOrient] [$site getWidth]]
  }
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer M2]]
  set ::eco_m2_tracks [lsort -integer -unique [$grid getGridY]]
}

# Occupancy of the rows by every placed cell but the given ones, as lists of
# {x0 x1} under each row's y, sorted by x0
proc eco_site_occupancy {skip} {
  set skipped [dict create]
  foreach inst $skip {
    dict set skipped [$inst getName] 1
  }
  set ::eco_site_used [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "NONE" || [dict exists $skipped [$inst getName]]} continue
    eco_site_take $inst 0
  }
  dict for {y list} $::eco_site_used {
    dict set ::eco_site_used $y [lsort -integer -index 0 $list]
  }
}

proc eco_site_take {inst {sort 1}} {
  set box [$inst getBBox]
  set height $::eco_row_height
  for {set y [expr {([$box yMin] / $height) * $height}]} {$y < [$box yMax]} {incr y $height} {
    if {$y + $height <= [$box yMin]} continue
    dict lappend ::eco_site_used $y [list [$box xMin] [$box xMax]]
    if {$sort} {
      dict set ::eco_site_used $y [lsort -integer -index 0 [dict get $::eco_site_used $y]]
    }
  }
}

proc eco_site_free {y x0 x1} {
  if {![dict exists $::eco_site_used $y]} {
    return 1
  }
  foreach used [dict get $::eco_site_used $y] {
    lassign $used u0 u1
    if {$u0 >= $x1} break
    if {$u1 > $x0} {
      return 0
    }
  }
  return 1
}

# Place each cell in turn on its best site within radius (nm) of where it stands. With
# stay set, cells that stand on a free site in a legal orientation keep it.
# Returns the kept nets too close to the placed cells' shapes.
proc eco_site {cells radius {stay 0}} {
  lassign $::eco_site_window wx0 wy0 wx1 wy1
  set reach [expr {2 * $::eco_site_spacing}]
  set all_nets {}
  set all_blocked 0
  set moves {}
  eco_site_occupancy $cells
  set search {}
  foreach cell $cells {
    if {$stay && [eco_site_legal $cell]} {
      eco_site_take $cell
    } else {
      lappend search $cell
    }
  }
  if {![llength $search]} {
    utl::info FLW 342 "[llength $cells] cells already on free sites"
    return {}
  }
  foreach cell $search {
    set master [$cell getMaster]
    set width [$master getWidth]
    lassign [$cell getLocation] cx cy
    set candidates {}
    dict for {y segments} $::eco_site_rows {
      set dy [expr {abs($y - $cy)}]
      if {$dy > $radius} continue
      if {$y - $reach < $wy0 || $y + $::eco_row_height + $reach > $wy1} continue
      foreach segment $segments {
        lassign $segment sx0 sx1 orient site_width
        set mirror [dict get {R0 MY MX R180} $orient]
        set lo [expr {max($sx0, $cx - ($radius - $dy), $wx0 + $reach)}]
        set hi [expr {min($sx1 - $width, $cx + ($radius - $dy), $wx1 - $reach - $width)}]
        set k [expr {($lo - $sx0 + $site_width - 1) / $site_width}]
        for {set x [expr {$sx0 + $k * $site_width}]} {$x <= $hi} {incr x $site_width} {
          lappend candidates [list [expr {abs($x - $cx) + $dy}] $x $y $orient $mirror]
        }
      }
    }
    set best {}
    foreach candidate [lsort -integer -index 0 $candidates] {
      lassign $candidate distance x y orient mirror
      if {[llength $best] && [lindex $best 0] == 0 && [lindex $best 1] == 0} break
      if {![eco_site_free $y $x [expr {$x + $width}]]} continue
      foreach o [list $orient $mirror] {
        set limit [expr {[llength $best] ? [lindex $best 0] : 1000000}]
        lassign [eco_site_cost $master $o $x $y $limit] nets blocked
        set score [list [llength $nets] $blocked $distance]
        if {![llength $best] || [eco_site_better $score $best]} {
          set best [concat $score [list $x $y $o $nets]]
        }
      }
    }
    if {![llength $best]} {
      utl::error FLW 341 "[$cell getName]: no free site within [expr {$radius / 1000.0}] um"
    }
    lassign $best count blocked distance x y orient nets
    $cell setOrient $orient
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    eco_site_take $cell
    foreach net $nets {
      if {$net ni $all_nets} {
        lappend all_nets $net
      }
    }
    incr all_blocked $blocked
    lappend moves $distance
  }
  set moves [lsort -integer $moves]
  utl::info FLW 342 "[llength $search] of [llength $cells] cells sited: [llength $all_nets] kept nets too close, $all_blocked pins without a clear landing, moves [format %.2f [expr {[lindex $moves 0] / 1000.0}]] to [format %.2f [expr {[lindex $moves end] / 1000.0}]] um (median [format %.2f [expr {[lindex $moves [expr {[llength $moves] / 2}]] / 1000.0}]])"
  return $all_nets
}

proc eco_site_better {a b} {
  foreach u [lrange $a 0 2] v [lrange $b 0 2] {
    if {$u < $v} {
      return 1
    }
    if {$u > $v} {
      return 0
    }
  }
  return 0
}

# Whether a cell stands on a free site of a row, in the row's orientation or its mirror
proc eco_site_legal {cell} {
  lassign [$cell getLocation] x y
  if {[$cell getPlacementStatus] eq "NONE" || ![dict exists $::eco_site_rows $y]} {
    return 0
  }
  set width [[$cell getMaster] getWidth]
  foreach segment [dict get $::eco_site_rows $y] {
    lassign $segment sx0 sx1 orient site_width
    if {$x < $sx0 || $x + $width > $sx1 || ($x - $sx0) % $site_width} continue
    if {[$cell getOrient] ni [list $orient [dict get {R0 MY MX R180} $orient]]} continue
    return [eco_site_free $y $x [expr {$x + $width}]]
  }
  return 0
}

# Kept nets with wiring too close to the shapes of the cells where they stand
proc eco_site_crossing {cells} {
  lassign $::eco_site_window wx0 wy0 wx1 wy1
  set reach [expr {2 * $::eco_site_spacing}]
  set found {}
  foreach cell $cells {
    set box [$cell getBBox]
    if {[$box xMin] - $reach < $wx0 || [$box xMax] + $reach > $wx1
        || [$box yMin] - $reach < $wy0 || [$box yMax] + $reach > $wy1} {
      utl::error FLW 343 "[$cell getName] stands outside the window of kept shapes"
    }
    lassign [$cell getLocation] x y
    lassign [eco_site_cost [$cell getMaster] [$cell getOrient] $x $y 1000000] nets
    foreach net $nets {
      if {$net ni $found} {
        lappend found $net
      }
    }
  }
  return $found
}
