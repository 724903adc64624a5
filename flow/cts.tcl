# Kandy-SSE clock trees: clk with its three gated branches and the macros, then pclk

source flow/setup.tcl
source flow/clock_sinks.tcl
read_db $build_dir/4_1_stitch.odb
read_constraints
check_constrained
set_dont_use $dont_use

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Clock wires
# Clock wires are estimated as M5 (19 ohm/um), the middle of their range, rather than
# with the platform's 51 ohm/um for clocks.
set_layer_ranges
set_wire_rc -clock -layer M5

# Macro clock pins
# The tree builder would put the register files on a tree of their own and clock them
# well ahead of the flops. Their clock pins are taken off clk here and joined to the
# register tree once it stands.
set macro_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin {wclk rclk} {
    set iterm [$inst findITerm $pin]
    if {[[$iterm getNet] getName] ne "clk"} {
      utl::error FLW 140 "[$inst getName]/$pin is not on clk"
    }
    $iterm disconnect
    lappend macro_pins $iterm
  }
}

# Clock gates
# Each gate stands at the centre of the flops it clocks, so its branch starts where
# its sinks are.
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} continue
  set x 0.0
  set y 0.0
  set sinks 0
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isOutputSignal]} continue
    set box [[$iterm getInst] getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
    incr sinks
  }
  $gate setLocation [expr {round($x / $sinks)}] [expr {round($y / $sinks)}]
  utl::info FLW 40 [format "%s with %d sinks placed at (%.1f, %.1f)" [$gate getName] $sinks \
    [expr {$x / $sinks / $dbu}] [expr {$y / $sinks / $dbu}]]
}
detailed_placement

# Trees
# The builder's dummy loads are left out, since the tree nets are split below instead. In
# run r07 a dummy load sat on the most heavily loaded net of the free tree.
clock_tree_synthesis -root_buf BUFx24_ASAP7_75t_L -buf_list {BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load {*}$clock_tree_options

# Macro clock buffers
# Each register file gets a clock buffer of its own beside its clock pins, fed from the
# tree two levels above the nearest leaf buffer of the free clock. It is then clocked
# about 15 ps ahead of the flops at SS. The banks need that for the read-modify-write
# path, since bank read data to the accumulator's write data is the block's worst setup
# path. The report buffers have over 400 ps of setup slack either way, but with one more
# buffer ahead of theirs they came 23 ps after the flops and took 141 hold buffers at
# their inputs against 75. Hung straight on a leaf net, they saw a 200 ps slew.
set leaves {}
foreach net [$block getNets] {
  set driver ""
  set flops 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[[$iterm getMTerm] getName] eq "CLK" && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
      incr flops
    }
  }
  if {$driver eq "" || !$flops || ![string match BUF* [[$driver getMaster] getName]]} continue
  set source $net
  set gated 0
  while {[llength [$source getBTerms]] == 0} {
    set upstream ""
    foreach iterm [$source getITerms] {
      if {[$iterm isOutputSignal]} {
        set upstream [$iterm getInst]
      }
    }
    if {$upstream eq ""} break
    if {[string match ICG* [[$upstream getMaster] getName]]} {
      set gated 1
      break
    }
    if {![string match BUF* [[$upstream getMaster] getName]]} break
    set source [[$upstream findITerm A] getNet]
  }
  if {$gated || [llength [$source getBTerms]] == 0 || [[lindex [$source getBTerms] 0] getName] ne "clk"} continue
  set box [$driver getBBox]
  lappend leaves [list $driver [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set macro_buffer [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
set macro_feed_level 2
set index 0
foreach {first second} $macro_pins {
  set macro [$first getInst]
  set pin [$first getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set nearest ""
  foreach leaf $leaves {
    lassign $leaf driver leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $driver
      set best $distance
    }
  }
  set feed [[$nearest findITerm A] getNet]
  for {set level 1} {$level < $macro_feed_level} {incr level} {
    set upstream [[$feed getFirstOutput] getInst]
    if {![string match BUF* [[$upstream getMaster] getName]]} break
    set feed [[$upstream findITerm A] getNet]
  }
  set buffer [odb::dbInst_create $block $macro_buffer clkbuf_macro_$index]
  set net [odb::dbNet_create $block clknet_macro_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $first connect $net
  $second connect $net
  set macro_box [$macro getBBox]
  set outward [expr {$x > ([$macro_box xMin] + [$macro_box xMax]) / 2 ? 1 : -1}]
  set offset [expr {round(3.0 * $dbu) + ($outward < 0 ? [$macro_buffer getWidth] : 0)}]
  $buffer setLocation [expr {$x + $outward * $offset}] [expr {$y - [$macro_buffer getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  utl::info FLW 41 [format "%s clocked by %s from %s, whose leaf buffer is %.1f um away" [$macro getName] \
    [$buffer getName] [$feed getName] [expr {$best / double($dbu)}]]
  incr index
}
detailed_placement

# Heavily loaded tree nets
# The H-tree gives its lower levels equal wire lengths but unequal loads where registers
# are dense. In run r07 a level-4 buffer of the free tree drove twelve leaf buffers over
# 43 um and its registers came 30 ps after their neighbours'. A tree buffer that drives
# more than six buffers is copied, and its loads are shared out between the copies in
# groups of nearby buffers. The copies stand beside the original at the H-tree's tap, so
# the net above keeps its balanced wire; placed at the middle of their groups they
# lengthened it, and the spread at SS was 5 ps wider. The tree buffers that feed the
# macros' clock buffers carry three BUFx16f each and become BUFx24.
proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set max_loads 6
set copies 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      lappend loads $iterm
    }
  }
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]] || [llength $loads] <= $max_loads} continue
  if {[llength [lsearch -all -inline -not -glob [lmap load $loads {[[$load getInst] getMaster] getName}] BUF*]]} continue
  set xs [lmap load $loads {lindex [inst_centre [$load getInst]] 0}]
  set ys [lmap load $loads {lindex [inst_centre [$load getInst]] 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lsort -integer -index 1 [lmap load $loads {list $load [lindex [inst_centre [$load getInst]] $axis]}]]
  set groups [expr {int(ceil([llength $loads] / double($max_loads)))}]
  set size [expr {int(ceil([llength $loads] / double($groups)))}]
  set feed [[$driver findITerm A] getNet]
  for {set group 0} {$group < $groups} {incr group} {
    set members [lmap entry [lrange $sorted [expr {$group * $size}] [expr {($group + 1) * $size - 1}]] {lindex $entry 0}]
    set copy $driver
    if {$group > 0} {
      set copy [odb::dbInst_create $block [$driver getMaster] [$driver getName]_copy$group]
      set copy_net [odb::dbNet_create $block [$net getName]_copy$group]
      $copy_net setSigType CLOCK
      [$copy findITerm A] connect $feed
      [$copy findITerm Y] connect $copy_net
      foreach load $members {
        $load disconnect
        $load connect $copy_net
      }
      incr copies
    }
    $copy setLocation {*}[inst_centre $driver]
    $copy setPlacementStatus PLACED
  }
}
utl::info FLW 42 "$copies tree buffers added where a net drove more than $max_loads buffers"

set large_buffer [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
foreach inst [$block getInsts] {
  if {![string match clkbuf_macro_* [$inst getName]]} continue
  set driver [[[$inst findITerm A] getNet] getFirstOutput]
  if {[[[$driver getInst] getMaster] getName] eq "BUFx12_ASAP7_75t_L"} {
    [$driver getInst] swapMaster $large_buffer
    utl::info FLW 43 "[[$driver getInst] getName] is a BUFx24, since it drives macro clock buffers"
  }
}
detailed_placement

# Gated branches
# The tree builder's latency balancing takes a clock gate for a buffer level, and left
# the tracker's branch 20 ps early at SS in run r07. A buffer goes in front of a gate
# while its registers' mean clock arrival at SS is over 10 ps before the free registers'.
# One buffer there adds about 22 ps.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
proc branch_means {} {
  sta::worst_slack_cmd max
  set sums {}
  foreach pin [all_registers -clock_pins -clock clk] {
    set master [[[sta::sta_to_db_pin $pin] getInst] getMaster]
    if {[string match ICG* [$master getName]] || [$master isBlock] || [spare_sink $pin]} continue
    set arrivals [rise_arrivals $pin clk]
    dict lappend sums [clock_branch $pin] [tcl::mathop::+ {*}[dict get $arrivals slow]]
  }
  return [dict map {branch values} $sums {expr {[tcl::mathop::+ {*}$values] / 2.0 / [llength $values]}}]
}
set delay_buffer [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set means [branch_means]
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} continue
  set name [$gate getName]
  for {set added 0} {$added < 4} {incr added} {
    set early [expr {[dict get $means free] - [dict get $means $name]}]
    if {$early <= 10.0} break
    set clock_pin [$gate findITerm CLK]
    set feed [$clock_pin getNet]
    set buffer [odb::dbInst_create $block $delay_buffer clkbuf_gate_${added}_[$gate getId]]
    set net [odb::dbNet_create $block clknet_gate_${added}_[$gate getId]]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    $clock_pin disconnect
    [$buffer findITerm Y] connect $net
    $clock_pin connect $net
    lassign [inst_centre $gate] x y
    $buffer setLocation [expr {$x - [$delay_buffer getWidth] - round(0.5 * $dbu)}] $y
    $buffer setPlacementStatus PLACED
    estimate_parasitics -placement
    set means [branch_means]
    utl::info FLW 44 [format "%s was %.1f ps early at SS: one buffer added" $name $early]
  }
}
utl::info FLW 45 "mean clock arrival at SS by branch: [dict map {branch mean} $means {format %.1f $mean}]"
detailed_placement

# Timing with the tree
# The constraints are read again, so that the port budgets count from the registers'
# mean clock arrival.
set ::clock_tree_built 1
read_constraints
check_constrained
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set timing_stage 4_cts_before_repair
source flow/timing_report.tcl

# Repair
# Both corners are loaded, so setup is repaired against the slow one and hold against
# the fast one, with the margin of the stage setup.
repair_design
repair_timing -setup -repair_tns 100 -setup_margin 5
repair_hold
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

# Reports
set timing_stage 4_cts
source flow/timing_report.tcl
utl::redirectFileBegin $reports/4_cts_tree.txt
report_cts
utl::redirectFileEnd

write_stage 4_cts

set clock_stage 4_cts
source flow/clock_report.tcl
