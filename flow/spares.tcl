# Kandy-SSE spare cells: tied-off gates and scan flops in groups beside each unit

source flow/setup.tcl
read_db $build_dir/4_cts.odb

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Units
# Synthesis is flat, so only the registers, clock gates, ties and macros keep the name
# of their unit (u_tracker.*). Every other cell joins the unit of the nearest register
# or macro that it feeds, and a cell that feeds none joins the unit that drives it.
set unit_of {}
set queue {}
foreach inst [$block getInsts] {
  if {[regexp {^(u_[^.]+)\.} [$inst getName] -> unit]} {
    dict set unit_of [$inst getId] $unit
    lappend queue $inst
  }
}

for {set index 0} {$index < [llength $queue]} {incr index} {
  set inst [lindex $queue $index]
  set unit [dict get $unit_of [$inst getId]]
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set source [$driver getInst]
    if {[dict exists $unit_of [$source getId]]} continue
    dict set unit_of [$source getId] $unit
    lappend queue $source
  }
}

for {set index 0} {$index < [llength $queue]} {incr index} {
  set inst [lindex $queue $index]
  set unit [dict get $unit_of [$inst getId]]
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    foreach load [$net getITerms] {
      set target [$load getInst]
      if {[dict exists $unit_of [$target getId]]} continue
      dict set unit_of [$target getId] $unit
      lappend queue $target
    }
  }
}

# Cells of each unit
# Taps and other physical-only cells are not counted.
set cells 0
set alone 0
set members {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(CORE_(SPACER|WELLTAP|ANTENNACELL)|ENDCAP.*|COVER.*)$} [$master getType]]} {
    continue
  }
  incr cells
  if {![dict exists $unit_of [$inst getId]]} {
    incr alone
    continue
  }
  set box [$inst getBBox]
  dict lappend members [dict get $unit_of [$inst getId]] \
    [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Group contents
# The kit has no mux cell, so AO22 and AOI22 take the place of the mux gates. Drives are
# x1 and x2, since the don't-use list bars every fractional drive.
set group_cells {
  sdfh  SDFHx1   4
  inv   INVx1    4
  inv   INVx2    3
  nand2 NAND2x1  2
  nand2 NAND2x2  2
  nor2  NOR2x1   2
  nor2  NOR2x2   2
  aoi21 AOI21x1  3
  oai21 OAI21x1  3
  aoi22 AOI22x1  2
  ao22  AO22x1   1
}
set group_size 0
foreach {type master_name count} $group_cells {
  incr group_size $count
}

# Groups of each unit
# The block takes spare_fraction of its cells in whole groups, shared out between the
# units by cell count (largest remainder first).
set wanted_groups 0
if {$spare_fraction > 0} {
  set wanted_groups [expr {max(1, round($spare_fraction * $cells / $group_size))}]
}
set assigned [expr {$cells - $alone}]
set groups {}
set remainders {}
dict for {unit points} $members {
  set quota [expr {double($wanted_groups) * [llength $points] / $assigned}]
  dict set groups $unit [expr {int($quota)}]
  lappend remainders [list $unit [expr {$quota - int($quota)}]]
}
set left [expr {$wanted_groups - [tcl::mathop::+ 0 {*}[dict values $groups]]}]
foreach entry [lrange [lsort -real -decreasing -index 1 $remainders] 0 [expr {$left - 1}]] {
  dict incr groups [lindex $entry 0]
}

# A unit of 500 cells or more whose share came to no group gets one anyway, so that every
# unit of the data path has spares beside it (the censor and the stream input otherwise).
dict for {unit points} $members {
  if {[dict get $groups $unit] == 0 && [llength $points] >= 500} {
    dict set groups $unit 1
    incr wanted_groups
  }
}

# Group points
# A unit with several groups is cut into parts of equal cell count, each time across the
# longer side of the part. Each group stands at the cell nearest the centre of its part,
# because the centre itself can fall on a macro.
proc group_points {points parts} {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  if {$parts == 1} {
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $points]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $points]}]
    set distances [lmap point $points {expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}}]
    set nearest [lindex [lsort -integer -indices $distances] 0]
    return [list [lindex $points $nearest]]
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $points]
  set first [expr {$parts / 2}]
  set cut [expr {[llength $points] * $first / $parts}]
  return [concat [group_points [lrange $sorted 0 $cut-1] $first] \
    [group_points [lrange $sorted $cut end] [expr {$parts - $first}]]]
}

# Free sites
# Every placed cell, tap and macro takes the sites under it, row by row. Spares go only
# into free sites, so no placed cell moves.
set core_y [[$block getCoreArea] yMin]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
}
set taken {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set y [expr {$core_y + ([$box yMin] - $core_y) / $row_height * $row_height}]
  for {} {$y < [$box yMax]} {incr y $row_height} {
    dict lappend taken $y [list [$box xMin] [$box xMax]]
  }
}

# The free site nearest a point for a cell of the given width, as {x y orientation}
proc free_site {x y width} {
  set best {}
  set best_distance inf
  set nearby [lsort -integer -index 0 [lmap row $::rows {list [expr {abs([lindex $row 0] + $::row_height / 2 - $y)}] $row}]]
  foreach entry $nearby {
    lassign $entry across row
    if {$across >= $best_distance} break
    lassign $row row_y row_left row_right orient site
    set occupied [expr {[dict exists $::taken $row_y] ? [lsort -integer -index 0 [dict get $::taken $row_y]] : {}}]
    set start $row_left
    foreach span [concat $occupied [list [list $row_right $row_right]]] {
      lassign $span low high
      set end [expr {min($low, $row_right)}]
      set first [expr {$row_left + ($start - $row_left + $site - 1) / $site * $site}]
      set last [expr {$row_left + ($end - $width - $row_left) / $site * $site}]
      if {$end - $width >= $row_left && $first <= $last} {
        set wanted [expr {$row_left + round(double($x - $width / 2 - $row_left) / $site) * $site}]
        set left [expr {min(max($wanted, $first), $last)}]
        set distance [expr {abs($left + $width / 2 - $x) + $across}]
        if {$distance < $best_distance} {
          set best [list $left $row_y $orient]
          set best_distance $distance
        }
      }
      set start [expr {max($start, $high)}]
      if {$start >= $row_right} break
    }
  }
  return $best
}

# Spares
# Each group has one TIELOx1 that holds every input of its spares low, the flops' clock
# and scan enable too. Outputs stay open.
proc add_spare {name master_name low point} {
  set master [$::db findMaster ${master_name}_ASAP7_75t_L]
  set site [free_site {*}$point [$master getWidth]]
  if {$site eq ""} {
    lappend ::unplaced $name
    return 0
  }
  lassign $site x y orient
  set inst [odb::dbInst_create $::block $master $name]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $low
    } elseif {[$iterm isOutputSignal] && [$master getType] eq "CORE_TIELOW"} {
      $iterm connect $low
    }
  }
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  if {![string match SDF* $master_name]} {
    lappend ::kept $inst
  }
  dict lappend ::taken $y [list $x [expr {$x + [$master getWidth]}]]
  set ::area [expr {$::area + double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}]
  return 1
}

set unplaced {}
set kept {}
set area 0.0
set total_groups 0
set total_spares 0
set total_ties 0
foreach unit [lsort [dict keys $groups]] {
  set spares 0
  set ties 0
  set group 0
  set points {}
  if {[dict get $groups $unit]} {
    set points [group_points [dict get $members $unit] [dict get $groups $unit]]
  }
  foreach point $points {
    set prefix spare_${unit}_$group
    set low [odb::dbNet_create $block ${prefix}_low]
    incr ties [add_spare ${prefix}_tielo TIELOx1 $low $point]
    set numbers {}
    foreach {type master_name count} $group_cells {
      for {set copy 0} {$copy < $count} {incr copy} {
        if {![dict exists $numbers $type]} {
          dict set numbers $type 0
        }
        incr spares [add_spare ${prefix}_${type}_[dict get $numbers $type] $master_name $low $point]
        dict incr numbers $type
      }
    }
    lappend kept $low
    incr group
  }
  utl::info FLW 167 [format "%-20s %6d cells, %2d spare groups, %4d spares" $unit \
    [llength [dict get $members $unit]] $group $spares]
  incr total_groups $group
  incr total_spares $spares
  incr total_ties $ties
}
utl::info FLW 168 [format "%d spares and %d ties in %d groups, %.1f um2, for %d cells (%.2f%%), of which %d joined no unit" \
  $total_spares $total_ties $total_groups $area $cells [expr {100.0 * $total_spares / $cells}] $alone]
if {[llength $unplaced] || $total_groups != $wanted_groups} {
  utl::error FLW 169 "[llength $unplaced] spares found no free site ([lrange $unplaced 0 4]),\
    $total_groups of $wanted_groups groups were made"
}

check_placement -verbose
global_connect

# The gates, ties and tie nets become dont_touch once their supplies are connected, since
# global_connect skips a dont_touch cell. The flops stay free, because a dont_touch flop
# stops the clock tree builder in a later ECO.
foreach object $kept {
  $object setDoNotTouch 1
}

# Timing with the spares
set ::clock_tree_built 1
read_constraints
check_constrained
set_layer_ranges
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set timing_stage 4_2_spares
source flow/timing_report.tcl

write_stage 4_2_spares
