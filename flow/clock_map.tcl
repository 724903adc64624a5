# Where the early and late clock sinks of clk sit on the routed block, by branch

source flow/setup.tcl
source flow/clock_sinks.tcl
read_db $build_dir/6_final.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/6_final.spef
}
sta::worst_slack_cmd max

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set entry [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set entry_x [expr {([$entry xMin] + [$entry xMax]) / 2.0 / $dbu}]
set entry_y [expr {([$entry yMin] + [$entry yMax]) / 2.0 / $dbu}]

# Routed wire of a net by layer, in um
proc wire_by_layer {net} {
  set lengths {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $lengths
  }
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set step [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $step]} {
      set shape [$step cget -shape]
      if {[$shape isVia]} continue
      set layer [[$shape getTechLayer] getName]
      dict set lengths $layer [expr {[dict exists $lengths $layer] ? [dict get $lengths $layer] : 0.0}]
      dict set lengths $layer [expr {[dict get $lengths $layer] + max([$shape getDX], [$shape getDY]) / double($::dbu)}]
    }
  }
  return $lengths
}

# Sinks
# Each sink's midpoint arrival (between early and late) at each corner, its place, the
# buffers between it and the clock port, and its leaf net.
set sinks {}
set leaf_wires {}
foreach pin [all_registers -clock_pins -clock clk] {
  set iterm [sta::sta_to_db_pin $pin]
  set inst [$iterm getInst]
  if {[string match ICG* [[$inst getMaster] getName]] || [spare_sink $pin]} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set leaf_net [$iterm getNet]
  set net $leaf_net
  set levels 0
  while {[llength [$net getBTerms]] == 0} {
    set driver [[$net getFirstOutput] getInst]
    if {[string match ICG* [[$driver getMaster] getName]]} {
      set net [[$driver findITerm CLK] getNet]
    } else {
      incr levels
      set net [[$driver findITerm A] getNet]
    }
  }
  if {![dict exists $leaf_wires [$leaf_net getName]]} {
    dict set leaf_wires [$leaf_net getName] [wire_by_layer $leaf_net]
  }
  set arrivals [rise_arrivals $pin clk]
  lappend sinks [dict create branch [clock_branch $pin] x $x y $y \
    distance [expr {abs($x - $entry_x) + abs($y - $entry_y)}] levels $levels \
    fanout [expr {[llength [$leaf_net getITerms]] - 1}] leaf [$leaf_net getName] \
    slow [expr {[tcl::mathop::+ {*}[dict get $arrivals slow]] / 2.0}] \
    fast [expr {[tcl::mathop::+ {*}[dict get $arrivals fast]] / 2.0}]]
}

proc mean {values} {
  return [expr {[llength $values] ? [tcl::mathop::+ {*}$values] / double([llength $values]) : 0.0}]
}

set report [open $build_dir/reports/6_final_clock_map.txt w]
puts $report "clk sinks on the routed block: midpoint arrival between early and late, in ps"
puts $report "(derates make each sink's late arrival about 5% above and its early one 5% below)\n"

# Spread inside and between branches
foreach corner {slow fast} {
  puts $report [format "%-32s %6s %7s %7s %7s %7s" "$corner corner, branch" sinks mean min max spread]
  set means {}
  foreach branch [lsort -unique [lmap sink $sinks {dict get $sink branch}]] {
    set values [lmap sink $sinks {expr {[dict get $sink branch] eq $branch ? [dict get $sink $corner] : [continue]}}]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    puts $report [format "%-32s %6d %7.1f %7.1f %7.1f %7.1f" $branch [llength $values] [mean $values] $low $high [expr {$high - $low}]]
    if {$branch ne "macros"} {
      lappend means [mean $values]
    }
  }
  set all [lmap sink $sinks {expr {[dict get $sink branch] eq "macros" ? [continue] : [dict get $sink $corner]}}]
  puts $report [format "%-32s %6d %7.1f %7.1f %7.1f %7.1f" "all registers" [llength $all] [mean $all] \
    [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all] [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]]
  puts $report [format "%-32s %6s %7s %7.1f %7.1f %7.1f\n" "register branch means" "" "" \
    [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means] [expr {[tcl::mathfunc::max {*}$means] - [tcl::mathfunc::min {*}$means]}]]
}

# Early and late sinks at SS
# The earliest and latest twentieth of each branch, with their mean distance from the
# clock port, buffer levels, leaf fanout and leaf wire.
puts $report [format "%-32s %-5s %7s %9s %6s %6s %9s  %s" "branch" group arrival "distance" levels fanout "leaf wire" "leaf wire by layer"]
foreach branch [lsort -unique [lmap sink $sinks {dict get $sink branch}]] {
  set members [lsort -real -index 1 [lmap sink $sinks {expr {[dict get $sink branch] eq $branch ? [list $sink [dict get $sink slow]] : [continue]}}]]
  set count [expr {max(1, [llength $members] / 20)}]
  foreach {group part} [list early [lrange $members 0 $count-1] late [lrange $members end-[expr {$count - 1}] end]] {
    set chosen [lmap entry $part {lindex $entry 0}]
    set layers {}
    set total 0.0
    foreach leaf [lsort -unique [lmap sink $chosen {dict get $sink leaf}]] {
      dict for {layer length} [dict get $leaf_wires $leaf] {
        dict set layers $layer [expr {([dict exists $layers $layer] ? [dict get $layers $layer] : 0.0) + $length}]
        set total [expr {$total + $length}]
      }
    }
    set leaves [llength [lsort -unique [lmap sink $chosen {dict get $sink leaf}]]]
    puts $report [format "%-32s %-5s %7.1f %6.1f um %6.2f %6.1f %6.1f um  %s" $branch $group \
      [mean [lmap sink $chosen {dict get $sink slow}]] [mean [lmap sink $chosen {dict get $sink distance}]] \
      [mean [lmap sink $chosen {dict get $sink levels}]] [mean [lmap sink $chosen {dict get $sink fanout}]] \
      [expr {$total / max(1, $leaves)}] \
      [join [lmap {layer length} [lsort -stride 2 -index 0 $layers] {format "%s %.0f%%" $layer [expr {100.0 * $length / max($total, 1e-9)}]}] ", "]]
  }
}

# Map at SS
# Mean arrival of the register sinks in each 20 um square, north at the top.
set step 20.0
set columns [expr {int(ceil([[$block getDieArea] dx] / $dbu / $step))}]
set rows [expr {int(ceil([[$block getDieArea] dy] / $dbu / $step))}]
set cells {}
foreach sink $sinks {
  if {[dict get $sink branch] eq "macros"} continue
  set key [expr {int([dict get $sink x] / $step)}],[expr {int([dict get $sink y] / $step)}]
  dict lappend cells $key [dict get $sink slow]
}
puts $report "\nmean arrival at SS of the registers in each 20 um square (x to the east, north at the top)"
for {set row [expr {$rows - 1}]} {$row >= 0} {incr row -1} {
  set line [format "y %3d-%3d " [expr {int($row * $step)}] [expr {int(($row + 1) * $step)}]]
  for {set column 0} {$column < $columns} {incr column} {
    append line [expr {[dict exists $cells $column,$row] ? [format " %5.0f" [mean [dict get $cells $column,$row]]] : "     ."}]
  }
  puts $report $line
}
close $report
puts [exec cat $build_dir/reports/6_final_clock_map.txt]
