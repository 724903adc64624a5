# Version 1.1 ECO: the ALERT_BIN register on release 1.0's routed block

source flow/setup.tcl
source flow/eco_steps.tcl
source flow/eco_route.tcl

set start_db $::env(ECO_START)
set start_dir [file dirname $start_db]
set reports $build_dir/reports
file mkdir $reports

read_db $start_db
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set prefix eco_alert_bin
set eco_hold_margin [expr {$hold_margin + 5}]

# Release 1.0 as it stands
# Clock arrivals of every register and the slack of every endpoint at both corners are
# written before and after the change, so that the record can compare them.
foreach corner {slow fast} {
  read_spef -corner $corner $start_dir/6_final.spef
}
eco_snapshot $reports/eco_before

# Fill out, every placed cell locked, incremental global routing open
eco_open $start_db

# Names and helpers

# The database keeps the netlist's brackets in instance names escaped.
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc instance {name} {
  set inst [$::block findInst [db_name $name]]
  if {$inst eq "NULL"} {
    utl::error FLW 301 "no instance $name in the start database"
  }
  return $inst
}

proc pin_net {name pin} {
  set net [[[instance $name] findITerm $pin] getNet]
  if {$net eq "NULL"} {
    utl::error FLW 302 "$name/$pin is not connected"
  }
  return $net
}

proc new_net {name} {
  return [odb::dbNet_create $::block $::prefix.$name]
}

# Registers of the patched RTL's synthesis, by the name that equivalence matches
proc synth_register {pattern} {
  set names [regexp -all -inline -line "^\\s*DFFHQNx1_ASAP7_75t_L \\\\($pattern\\S*)\\s+\\(" $::synth_text]
  set names [lmap {match name} $names {set name}]
  if {[llength $names] != 1} {
    utl::error FLW 303 "[llength $names] registers match $pattern in the patched synthesis"
  }
  return [lindex $names 0]
}

set synth_file [open $build_dir/1_synth.v]
set synth_text [read $synth_file]
close $synth_file

# New registers
# Each is a scan flop like release 1.0's, SDFHx1 in place of synthesis's DFFHQNx1.
set flop_master [$db findMaster SDFHx1_ASAP7_75t_L]
set new_flops {}
proc add_flop {pattern} {
  set name [db_name [synth_register $pattern]]
  if {[$::block findInst $name] ne "NULL"} {
    utl::error FLW 304 "$name is in the start database already"
  }
  set flop [odb::dbInst_create $::block $::flop_master $name]
  [$flop findITerm QN] connect [new_net [regsub -all {[^A-Za-z0-9_]} $name _]_qn]
  lappend ::new_flops $flop
  return $flop
}

set lane_flops {}
foreach bit {0 1} {
  lappend lane_flops [add_flop [string map {[ \\[ ] \\] . \\.} "u_tracker.result_lane\[$bit\]"]]
}
set bin_flops {}
for {set bit 0} {$bit < 13} {incr bit} {
  lappend bin_flops [add_flop [string map {[ \\[ ] \\] . \\.} "u_report.alert_bin\[$bit\]"]]
}

# Core reset
# The patch takes the reset net that radar_alert's own next-state logic reads, found as
# the high-active net of the reset tree nearest to that flop's D pin in its fan-in.
proc reset_tree {net polarity} {
  set nets [list $net $polarity]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|INV)x} $master -> kind]} continue
    set output [[$inst findITerm Y] getNet]
    lappend nets {*}[reset_tree $output [expr {$kind eq "INV" ? -$polarity : $polarity}]]
  }
  return $nets
}

proc fan_in {net depth} {
  set nets [list $net]
  if {$depth == 0} {
    return $nets
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] isSequential]} continue
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend nets {*}[fan_in [$input getNet] [expr {$depth - 1}]]
      }
    }
  }
  return $nets
}

set reset_polarity [reset_tree [pin_net {u_core_reset.retime_q[1]$_DFF_P_} QN] -1]
set reset_net NULL
foreach net [fan_in [pin_net {u_report.radar_alert$_SDFFE_PP0P_} D] 3] {
  set index [lsearch -exact $reset_polarity $net]
  if {$index >= 0 && $index % 2 == 0 && [lindex $reset_polarity [expr {$index + 1}]] == 1} {
    set reset_net $net
    break
  }
}
if {$reset_net eq "NULL"} {
  utl::error FLW 305 "no high-active core reset net in radar_alert's fan-in"
}

# Response hold
# The response flops take their own value back through one net that all their next-state
# gates share, high in every cycle without an access.
set response_flops {}
for {set bit 0} {$bit < 16} {incr bit} {
  lappend response_flops "u_regs.response_read_data\[$bit\]\$_SDFFCE_PP0P_"
}
lappend response_flops {u_regs.response_error$_DFFE_PP_}
set shared {}
foreach name $response_flops {
  set gate [[[pin_net $name D] getFirstOutput] getInst]
  set inputs [lmap iterm [$gate getITerms] {
    if {![$iterm isInputSignal]} continue
    $iterm getNet
  }]
  set shared [expr {$name eq [lindex $response_flops 0] ? $inputs : [lmap net $shared {
    if {$net ni $inputs} continue
    set net
  }]}]
}
if {[llength $shared] != 1} {
  utl::error FLW 306 "the response flops' next-state gates share [llength $shared] nets"
}
set response_hold [lindex $shared 0]

# Patch ports
# Each port bit of the mapped patch names a net of the block. Outputs that drive a
# release 1.0 register are connected to its D pin in place of the old net.
set ports [dict create reset $reset_net response_hold $response_hold]
for {set lane 0} {$lane < 4} {incr lane} {
  dict set ports "product_alert_n\[$lane\]" [pin_net "u_tracker.g_lane\[$lane\].product_alert\$_DFF_P_" QN]
  for {set bit 0} {$bit < 4} {incr bit} {
    dict set ports "result_count_n\[[expr {4 * $lane + $bit}]\]" \
      [pin_net "u_tracker.g_lane\[$lane\].result_count\[$bit\]\$_DFF_P_" QN]
  }
}
for {set bit 0} {$bit < 7} {incr bit} {
  dict set ports "result_address_n\[$bit\]" [pin_net "u_tracker.report_write_address\[$bit\]\$_DFF_P_" QN]
}
dict set ports alert_set_n [pin_net {u_tracker.alert_set$_SDFF_PP0_} QN]
dict set ports radar_alert_n [pin_net {u_report.radar_alert$_SDFFE_PP0P_} QN]
dict set ports alert_clear_n [pin_net {u_regs.alert_clear$_SDFF_PP0_} QN]
for {set bit 0} {$bit < 10} {incr bit} {
  dict set ports "access_word_n\[$bit\]" [pin_net "u_regs.access_word\[$bit\]\$_DFFE_PP_" QN]
}
dict set ports access_write_n [pin_net {u_regs.access_write$_DFFE_PP_} QN]
foreach bit {0 1} flop $lane_flops {
  dict set ports "result_lane_n\[$bit\]" [[$flop findITerm QN] getNet]
}

# Register inputs driven by the patch
set targets [dict create]
foreach bit {0 1} flop $lane_flops {
  dict set targets "first_lane\[$bit\]" [$flop findITerm D]
}
for {set bit 0} {$bit < 13} {incr bit} {
  set flop [lindex $bin_flops $bit]
  dict set ports "alert_bin_n\[$bit\]" [[$flop findITerm QN] getNet]
  dict set targets "alert_bin_next\[$bit\]" [$flop findITerm D]
}
for {set bit 0} {$bit < 16} {incr bit} {
  set name [lindex $response_flops $bit]
  dict set ports "read_data_next_old\[$bit\]" [pin_net $name D]
  dict set targets "read_data_next\[$bit\]" [[instance $name] findITerm D]
}
dict set ports error_next_old [pin_net {u_regs.response_error$_DFFE_PP_} D]
dict set targets error_next [[instance {u_regs.response_error$_DFFE_PP_}] findITerm D]

# Mapped patch
# yosys writes each cell as one instance with named pins, and joins port bits to one
# another by assign statements, some of them over a range.
set patch_file [open $build_dir/eco_patch.v]
set patch_text [read $patch_file]
close $patch_file

proc bits {name} {
  if {[regexp {^(\S+)\[(\d+):(\d+)\]$} $name -> base high low]} {
    set result {}
    for {set bit $high} {$bit >= $low} {incr bit -1} {
      lappend result "$base\[$bit\]"
    }
    return $result
  }
  return [list $name]
}

set aliases [dict create]
foreach {match left right} [regexp -all -inline {assign ([^=;]+?) = ([^;]+?);} $patch_text] {
  foreach to [bits $left] from [bits $right] {
    dict set aliases $to $from
  }
}

set patch_nets [dict create]
proc patch_net {name} {
  set name [string trim $name]
  if {[dict exists $::ports $name]} {
    return [dict get $::ports $name]
  }
  if {![dict exists $::patch_nets $name]} {
    dict set ::patch_nets $name [new_net [regsub -all {[^A-Za-z0-9_]} $name _]]
  }
  return [dict get $::patch_nets $name]
}

set patch_cells {}
foreach {match master_name cell pins} [regexp -all -inline {\n\s+(\w+_ASAP7_75t_\w+) (\S+) \(([^;]*)\);} $patch_text] {
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 307 "no master $master_name for patch cell $cell"
  }
  set inst [odb::dbInst_create $block $master $prefix.[string trim $cell _]]
  foreach {pin_match pin net} [regexp -all -inline {\.(\w+)\(([^()]+)\)} $pins] {
    set iterm [$inst findITerm $pin]
    set target [patch_net $net]
    if {$iterm eq "NULL" || $target eq "NULL"} {
      utl::error FLW 317 "patch cell $cell: pin $pin or net $net not found"
    }
    $iterm connect $target
  }
  lappend patch_cells $inst
}

# Outputs that only pass an input through change nothing.
set rewired 0
dict for {output iterm} $targets {
  set source $output
  while {[dict exists $aliases $source]} {
    set source [dict get $aliases $source]
  }
  if {[dict exists $ports $source]} {
    if {[dict get $ports $source] ne [$iterm getNet] && [$iterm getNet] ne "NULL"} {
      utl::error FLW 308 "patch output $output passes $source, which is not its register's own net"
    }
    if {[$iterm getNet] eq "NULL"} {
      $iterm connect [dict get $ports $source]
    }
    continue
  }
  if {![dict exists $patch_nets $source]} {
    utl::error FLW 309 "patch output $output has no driver in the mapped patch"
  }
  $iterm disconnect
  $iterm connect [dict get $patch_nets $source]
  incr rewired
}
utl::info FLW 310 "[llength $patch_cells] patch cells, [llength $new_flops] flops, $rewired register inputs rewired"

# Clocks
# Each new flop hangs on a new leaf buffer of its own gated branch, fed from the net that
# feeds the leaf buffer of a release 1.0 flop of the same stage. The only change to 1.0's
# tree is then one buffer input on that net.
set clock_buffer_master [$db findMaster BUFx4_ASAP7_75t_L]
set clock_buffers {}
foreach {branch neighbour flops} [list tracker {u_tracker.alert_set$_SDFF_PP0_} $lane_flops \
                                       report {u_report.radar_alert$_SDFFE_PP0P_} $bin_flops] {
  set leaf [[[pin_net $neighbour CLK] getFirstOutput] getInst]
  set feed [[$leaf findITerm A] getNet]
  set buffer [odb::dbInst_create $block $clock_buffer_master $prefix.clkbuf_$branch]
  set net [new_net clknet_$branch]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  foreach flop $flops {
    [$flop findITerm CLK] connect $net
  }
  lappend clock_buffers $buffer
  utl::info FLW 311 "$branch: [llength $flops] flops on [$buffer getName], fed from [$feed getName] beside [$leaf getName]"
}

# Scan
# The new flops of each branch enter the chain right after the release 1.0 flop that they
# sit beside, take over its scan input net and pass their last output to the flop that
# followed it. They share that flop's scan enable.
set chain_file [open $start_dir/4_scan_chains.tsv]
set chain_rows [split [string trimright [read $chain_file] "\n"] "\n"]
close $chain_file

set followers {}
set chain_header [lsearch -all -inline -glob $chain_rows {#*}]
set chain_body [lsearch -all -inline -not -glob $chain_rows {#*}]
set scan_enable_buffers {}
foreach {branch_name neighbour flops} [list tracker {u_tracker.alert_set$_SDFF_PP0_} $lane_flops \
                                report {u_report.radar_alert$_SDFFE_PP0P_} $bin_flops] {
  set row [lsearch -exact -index 2 [lmap line $chain_body {split $line "\t"}] $neighbour]
  if {$row < 0} {
    utl::error FLW 312 "$neighbour is in no scan chain"
  }
  lassign [split [lindex $chain_body $row] "\t"] chain position name clock branch inversions
  set next_row [expr {$row + 1}]
  set next_line [split [lindex $chain_body $next_row] "\t"]
  if {[lindex $next_line 0] ne $chain} {
    utl::error FLW 313 "$neighbour ends chain $chain"
  }
  set follower [instance [lindex $next_line 2]]

  # The new flops take scan_en through a buffer of their own, so that the scan-enable
  # net of release 1.0 gains one load, not one for each flop.
  set scan_enable_buffer [odb::dbInst_create $block $clock_buffer_master $prefix.scan_enable_buffer_$branch_name]
  [$scan_enable_buffer findITerm A] connect [[$follower findITerm SE] getNet]
  set scan_enable [new_net scan_enable_$branch_name]
  [$scan_enable_buffer findITerm Y] connect $scan_enable
  lappend scan_enable_buffers $scan_enable_buffer
  set previous [[$follower findITerm SI] getNet]
  set added {}
  foreach flop $flops {
    [$flop findITerm SI] connect $previous
    [$flop findITerm SE] connect $scan_enable
    set previous [[$flop findITerm QN] getNet]
    incr position
    incr inversions
    lappend added [join [list $chain $position [string map {\\ ""} [$flop getName]] $clock $branch $inversions] "\t"]
  }
  [$follower findITerm SI] disconnect
  [$follower findITerm SI] connect $previous
  lappend followers [$follower findITerm SI]

  # the rest of the chain moves down by the number of new flops
  set shift [llength $flops]
  set rest {}
  foreach line [lrange $chain_body $next_row end] {
    set fields [split $line "\t"]
    if {[lindex $fields 0] eq $chain} {
      lset fields 1 [expr {[lindex $fields 1] + $shift}]
      lset fields 5 [expr {[lindex $fields 5] + $shift}]
    }
    lappend rest [join $fields "\t"]
  }
  set chain_body [concat [lrange $chain_body 0 $row] $added $rest]
  utl::info FLW 314 "chain $chain: [llength $flops] flops after $neighbour, ahead of [$follower getName]"
}
set chain_file [open $build_dir/4_scan_chains.tsv w]
puts $chain_file [join [concat $chain_header $chain_body] "\n"]
close $chain_file

# A net named like an instance makes SPEF's net:node and instance:pin names ambiguous.
foreach net [$block getNets] {
  if {[string match $prefix.* [$net getName]] && [$block findInst [$net getName]] ne "NULL"} {
    utl::error FLW 318 "new net [$net getName] has the name of an instance"
  }
}

# Placement
# Each new cell goes first to the mean place of the release 1.0 pins on its nets. The
# nets that the change touches are then known, and so are the kept nets, whose wiring
# the reroute holds (flow/eco_route.tcl). eco_site (flow/eco_steps.tcl) then puts each
# new cell on a free site near that place whose M1 and M2 shapes keep clear of kept
# wiring: the scan flops first, within 20 um, since their long M2 shapes found no clear
# site nearer in run r12's placement; then the clock and scan-enable buffers at the mean
# of their flops, and the patch cells, within 10 um. No release 1.0 cell moves.
set new_cells [concat $new_flops $patch_cells]
proc mean_place {inst} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    foreach other [$net getITerms] {
      set peer [$other getInst]
      if {$peer eq $inst || [$peer getPlacementStatus] eq "NONE"} continue
      lassign [$peer getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {![llength $xs]} {
    return {}
  }
  return [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
               [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
}

# Cells whose nets reach only other new cells take their place in later passes.
set unplaced $new_cells
for {set pass 0} {$pass < 6 && [llength $unplaced]} {incr pass} {
  set waiting {}
  set placed_now {}
  foreach inst $unplaced {
    set place [mean_place $inst]
    if {$place eq {}} {
      lappend waiting $inst
      continue
    }
    lappend placed_now $inst $place
  }
  foreach {inst place} $placed_now {
    $inst setLocation {*}$place
    $inst setPlacementStatus PLACED
  }
  set unplaced $waiting
}
if {[llength $unplaced]} {
  utl::error FLW 315 "[llength $unplaced] new cells have no placed neighbour"
}
proc flops_mean {buffer} {
  set flops [lmap iterm [[[$buffer findITerm Y] getNet] getITerms] {
    if {[$iterm getInst] eq $buffer} continue
    $iterm getInst
  }]
  set xs [lmap flop $flops {lindex [$flop getLocation] 0}]
  set ys [lmap flop $flops {lindex [$flop getLocation] 1}]
  $buffer setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
    [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
  $buffer setPlacementStatus PLACED
}
foreach buffer [concat $clock_buffers $scan_enable_buffers] {
  flops_mean $buffer
}
set new_cells [concat $new_cells $clock_buffers $scan_enable_buffers]

# Nets that the change touches: every net of a new cell and every rewired register input
proc touched_nets {cells} {
  set nets {}
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && $net ni $nets} {
        lappend nets $net
      }
    }
  }
  foreach iterm [dict values $::targets] {
    set net [$iterm getNet]
    if {$net ni $nets} {
      lappend nets $net
    }
  }
  return $nets
}
set touched_nets [touched_nets $new_cells]

# Kept wiring within 25 um of the mean places, which covers every site that eco_site
# may choose
set xs [lsort -integer [lmap inst $new_cells {lindex [$inst getLocation] 0}]]
set ys [lsort -integer [lmap inst $new_cells {lindex [$inst getLocation] 1}]]
set margin 25000
eco_site_rows
eco_site_index [list [expr {[lindex $xs 0] - $margin}] [expr {[lindex $ys 0] - $margin}] \
  [expr {[lindex $xs end] + $margin}] [expr {[lindex $ys end] + $margin}]] $touched_nets
# Cells that wait for their site hold none meanwhile.
foreach inst [concat $clock_buffers $scan_enable_buffers $patch_cells] {
  $inst setPlacementStatus NONE
}
eco_site $new_flops 20000
foreach buffer [concat $clock_buffers $scan_enable_buffers] {
  flops_mean $buffer
}
eco_site [concat $clock_buffers $scan_enable_buffers $patch_cells] 10000

eco_place 0
write_stage 5_eco_placed
if {[info exists ::env(ECO_STOP)] && $::env(ECO_STOP) eq "placed"} {
  exit
}

# Timing repair on the new nets
utl::info FLW 316 "[llength $touched_nets] nets are new or touched"

set endpoints [dict values $targets]
foreach flop $new_flops {
  lappend endpoints [$flop findITerm SI]
}
lappend endpoints {*}$followers
# Fill was taken out since the start, so the don't-touch list is read from the block now.
set endpoint_file [open $reports/eco_endpoints.txt w]
foreach iterm $endpoints {
  puts $endpoint_file [string map {\\ ""} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}
close $endpoint_file

set dont_touch {}
foreach net [$block getNets] {
  if {$net ni $touched_nets} {
    lappend dont_touch $net
  }
}
foreach inst [$block getInsts] {
  if {$inst ni $new_cells} {
    lappend dont_touch $inst
  }
}
set repaired [eco_repair $endpoints $dont_touch $new_cells]
set new_cells [concat $new_cells $repaired]
set touched_nets [touched_nets $new_cells]

set touched_file [open $reports/eco_touched_nets.txt w]
puts $touched_file [join [lsort [lmap net $touched_nets {$net getName}]] "\n"]
close $touched_file
write_stage 5_eco_repaired
if {[info exists ::env(ECO_STOP)] && $::env(ECO_STOP) eq "repaired"} {
  exit
}

# Routing and fill
# Kept nets whose wiring eco_site could not keep clear of a new cell's shapes are routed
# with the touched nets.
set crossing [lmap name [eco_site_crossing $new_cells] {
  if {[$block findNet $name] in $touched_nets} continue
  set name
}]
set violations [eco_reroute $touched_nets $reports/5_route_drc.rpt $crossing]
write_stage 6_final
write_def $build_dir/6_final.def

# Route checks: the router's report, nets changed, open nets and wires above M6
set changed [eco_changed_nets]
set changed_file [open $reports/eco_changed_nets.txt w]
puts $changed_file [join [lsort [lmap net $changed {$net getName}]] "\n"]
close $changed_file
set unplanned [lmap net $changed {
  if {$net in $touched_nets} continue
  $net getName
}]
set open_nets [lmap net $touched_nets {
  if {![eco_net_is_open $net]} continue
  $net getName
}]
set above [lmap net [eco_nets_above_range] {$net getName}]
utl::info FLW 330 "[llength $changed] nets rerouted, [llength $unplanned] of them not touched by the change"
check_antennas -report_file $reports/5_antennas.txt
if {$violations || [llength $open_nets] || [llength $above]} {
  utl::error FLW 331 "ECO route: $violations violations, [llength $open_nets] open nets ([lrange $open_nets 0 9]), [llength $above] nets above M6 ([lrange $above 0 9])"
}

# Timing on extracted parasitics, and the comparison with release 1.0
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/6_final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/6_final.spef
}
set timing_stage 6_final
source flow/timing_report.tcl
set clock_stage 6_final
source flow/clock_report.tcl
eco_snapshot $reports/eco_after
