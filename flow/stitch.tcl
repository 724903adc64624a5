# Kandy-SSE scan chains: 15 chains of clk flops and one of pclk flops, stitched by placement

source flow/setup.tcl

# The chains are stitched after detailed placement, so the order follows the final
# positions and only the new port buffers need legal sites.
read_db $build_dir/3_place.odb

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Clock of each scan flop
# The clock net is followed back through the clock gates to its port. A flop behind a
# gate keeps the gate's name as its branch.
proc clock_source {net} {
  set branch ""
  while {[llength [$net getBTerms]] == 0} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return [list "" $branch]
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      set branch [$driver getName]
    }
    set input [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
    set net [[$driver findITerm $input] getNet]
  }
  return [list [[lindex [$net getBTerms] 0] getName] $branch]
}

# Spare flops (spare_*) join no chain.
set flops {clk {} pclk {}}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
  lassign [clock_source [[$inst findITerm CLK] getNet]] clock branch
  if {$clock ni {clk pclk}} {
    utl::error FLW 130 "[$inst getName] is clocked from '$clock', neither clk nor pclk"
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  dict lappend flops $clock [list $inst $x $y $branch]
}

# Order within a chain
# A chain runs west to east through its flops in columns 3 um wide, down one column and
# up the next, which keeps each link to a few microns.
proc serpentine {members} {
  set keyed {}
  foreach member $members {
    lassign $member inst x y
    set column [expr {int(floor($x / 3.0))}]
    set along [expr {$column % 2 ? -$y : $y}]
    lappend keyed [list $column $along $member]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {lindex $entry 2}]
}

# Order by clock branch
# Where the build asks for it, a chain takes its band's free flops first and then each
# gated branch in turn from west to east, each in its own serpentine. A link then crosses
# between branches a few times a chain at most, and the other links join flops a few
# microns apart on one branch, which the tree builder mostly puts on one leaf.
proc branch_serpentine {members} {
  set parts {}
  foreach member $members {
    dict lappend parts [lindex $member 3] $member
  }
  set gated {}
  dict for {branch part} $parts {
    if {$branch eq ""} continue
    set mean [expr {[tcl::mathop::+ {*}[lmap member $part {lindex $member 1}]] / [llength $part]}]
    lappend gated [list $branch $mean]
  }
  set ordered {}
  if {[dict exists $parts ""]} {
    set ordered [serpentine [dict get $parts ""]]
  }
  foreach entry [lsort -real -index 1 $gated] {
    lappend ordered {*}[serpentine [dict get $parts [lindex $entry 0]]]
  }
  return $ordered
}
proc chain_order {members} {
  if {$::scan_order eq "branch"} {
    return [branch_serpentine $members]
  }
  return [serpentine $members]
}

# A chain ends on a flop of the free clock, so that the scan output's register sits on
# the main tree like the other port registers, and never on a synchronizer's first
# stage. It starts on a free flop too. The flop nearest each end that qualifies is moved
# there.
proc qualifies {member} {
  lassign $member inst x y branch
  return [expr {$branch eq "" && ![string match *stage1_q* [$inst getName]]}]
}
proc settle_ends {chain} {
  set last [lindex $chain end]
  if {![qualifies $last]} {
    for {set index [expr {[llength $chain] - 2}]} {$index >= 0} {incr index -1} {
      if {[qualifies [lindex $chain $index]]} {
        set chain [concat [lreplace $chain $index $index] [list [lindex $chain $index]]]
        break
      }
    }
  }
  if {![qualifies [lindex $chain 0]]} {
    for {set index 1} {$index < [llength $chain] - 1} {incr index} {
      if {[qualifies [lindex $chain $index]]} {
        set chain [concat [list [lindex $chain $index]] [lreplace $chain $index $index]]
        break
      }
    }
  }
  foreach end [list [lindex $chain 0] [lindex $chain end]] {
    if {![qualifies $end]} {
      utl::error FLW 131 "no chain end can be found for [[lindex $end 0] getName]"
    }
  }
  return $chain
}

# Chains 0 to 14
# The clk flops are cut into 15 bands of equal count from north to south, one chain a
# band, so the lengths differ by one flop at most. A chain passes between the free clock
# and the gated branches without lock-up latches. Every link is a rising-edge transfer
# on clk, and the later stages repair hold with scan_en left free, so the links across
# branches get their hold buffers there.
set clk_flops [lsort -real -decreasing -index 2 [dict get $flops clk]]
set count [llength $clk_flops]
set chains {}
set start 0
for {set chain 0} {$chain < 15} {incr chain} {
  set length [expr {$count / 15 + ($chain < $count % 15)}]
  lappend chains [settle_ends [chain_order [lrange $clk_flops $start [expr {$start + $length - 1}]]]]
  incr start $length
}

# Chain 15
lappend chains [settle_ends [chain_order [dict get $flops pclk]]]

# Stitching
# Each scan input and output gets its own buffer, the input's at the port and the
# output's beside the last flop. The tie cell that held the output low is removed.
set buffer_master [$db findMaster BUFx4_ASAP7_75t_L]
proc add_buffer {name input output x y} {
  set buffer [odb::dbInst_create $::block $::buffer_master $name]
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  $buffer setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $buffer setPlacementStatus PLACED
}

# Chain table for the scan shift simulation, with instance names as in the netlist
set table [open $build_dir/4_scan_chains.tsv w]
puts $table "# A flop holds the bit that scan_in carried, inverted once for each link before it (the\n# inversions column), because SDFH drives the next link from QN. scan_out shows the last flop's\n# QN, so a chain of n flops delivers scan_in after n shifts, inverted n times."
puts $table "# chain\tposition\tinstance\tclock\tbranch\tinversions"
set core [$block getCoreArea]
set chain 0
foreach members $chains {
  set scan_in [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set scan_out [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set clock [expr {$chain < 15 ? "clk" : "pclk"}]

  foreach iterm [$scan_out getITerms] {
    set tie [$iterm getInst]
    if {![string match TIE* [[$tie getMaster] getName]]} {
      utl::error FLW 132 "scan_out\[$chain\] is driven by [$tie getName], not a tie cell"
    }
    odb::dbInst_destroy $tie
  }

  set pin [[$block findBTerm "scan_in\[$chain\]"] getBBox]
  set previous [odb::dbNet_create $block scan_in_buffered_$chain]
  add_buffer scan_in_buffer_$chain $scan_in $previous [expr {[$pin xMin] / double($dbu)}] [expr {[$core yMax] / double($dbu) - 2.0}]

  set position 0
  foreach member $members {
    lassign $member inst x y branch
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
    puts $table [join [list $chain $position [string map {\\ ""} [$inst getName]] $clock \
      [expr {$branch eq "" ? "-" : $branch}] $position] "\t"]
    incr position
  }
  add_buffer scan_out_buffer_$chain $previous $scan_out $x $y
  utl::info FLW 30 "chain $chain: $position flops on $clock, from [[lindex $members 0 0] getName] to [[lindex $members end 0] getName]"
  incr chain
}
close $table

# The new buffers go into legal sites.
detailed_placement
check_placement -verbose
global_connect

write_stage 4_1_stitch
