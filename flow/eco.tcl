# Kandy-SSE ECO on the routed block: clock wiring off M7, then extraction and reports

source flow/setup.tcl
read_db $build_dir/6_final.odb
set ::clock_tree_built 1
read_constraints
check_constrained
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set m7 [$tech findLayer M7]
set reports $build_dir/reports
file mkdir $reports

# M7 shapes of a net's wire, as boxes
proc m7_boxes {net} {
  set boxes {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $boxes
  }
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set step [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $step]} {
      set shape [$step cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set touches [expr {[$via getTopLayer] eq $::m7 || [$via getBottomLayer] eq $::m7}]
      } else {
        set touches [expr {[$shape getTechLayer] eq $::m7}]
      }
      if {$touches} {
        lappend boxes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  return $boxes
}

proc clock_nets_on_m7 {} {
  set names {}
  foreach net [sta::find_all_clk_nets] {
    dict set names [$net getName] 1
  }
  set found {}
  foreach net [$::block getNets] {
    if {[$net getSigType] ne "CLOCK" && ![dict exists $names [$net getName]]} continue
    if {[llength [m7_boxes $net]]} {
      lappend found $net
    }
  }
  return $found
}

# Clock nets off M7
# The clock's layer range binds only global routing, and the detailed router can still
# step onto M7 to clear a local conflict. Each such net is unrouted and routed again
# under a temporary M7 blockage over its pins' cells, 2 um wider on each side. Signal wires
# on M7 inside the blockage are rerouted with it.
set offenders [clock_nets_on_m7]
utl::info FLW 60 "[llength $offenders] clock nets with M7 wiring: [lmap net $offenders {$net getName}]"
if {[llength $offenders]} {
  set margin [expr {2 * [$block getDbUnitsPerMicron]}]
  set blockages {}
  foreach net $offenders {
    set x_low inf
    set y_low inf
    set x_high -inf
    set y_high -inf
    foreach iterm [$net getITerms] {
      set box [[$iterm getInst] getBBox]
      set x_low [expr {min($x_low, [$box xMin] - $margin)}]
      set y_low [expr {min($y_low, [$box yMin] - $margin)}]
      set x_high [expr {max($x_high, [$box xMax] + $margin)}]
      set y_high [expr {max($y_high, [$box yMax] + $margin)}]
    }
    set x_low [expr {int($x_low)}]
    set y_low [expr {int($y_low)}]
    set x_high [expr {int($x_high)}]
    set y_high [expr {int($y_high)}]
    lappend blockages [odb::dbObstruction_create $block $m7 $x_low $y_low $x_high $y_high]
    utl::info FLW 61 [format "%s rerouted under an M7 blockage from (%.2f, %.2f) to (%.2f, %.2f)" \
      [$net getName] [ord::dbu_to_microns $x_low] [ord::dbu_to_microns $y_low] \
      [ord::dbu_to_microns $x_high] [ord::dbu_to_microns $y_high]]
    odb::dbWire_destroy [$net getWire]
  }

  # Fill and decap cells come out for the route, as they did for the first one. With them
  # left in, the router met 57 M1 and M2 spacing faults that two iterations did not reduce.
  remove_fillers
  detailed_route -output_drc $reports/6_1_eco_drc.rpt -droute_end_iter 64 -verbose 1
  foreach blockage $blockages {
    odb::dbObstruction_destroy $blockage
  }

  set violations 0
  if {[file exists $reports/6_1_eco_drc.rpt]} {
    set violations [regexp -all -line {^\s*violation type:} [exec cat $reports/6_1_eco_drc.rpt]]
  }
  if {$violations} {
    utl::error FLW 62 "the ECO route left $violations violations, listed in $reports/6_1_eco_drc.rpt"
  }
  set remaining [clock_nets_on_m7]
  if {[llength $remaining]} {
    utl::error FLW 63 "clock nets still on M7: [lmap net $remaining {$net getName}]"
  }
  check_antennas -report_file $reports/6_1_eco_antennas.txt

  set fillers {}
  foreach vt {L SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
      lappend fillers ${cell}_ASAP7_75t_$vt
    }
  }
  filler_placement $fillers
  check_placement -verbose
  global_connect
}

# The database and DEF are written before extraction, which drops the router's patches.
write_stage 6_1_eco
write_def $build_dir/6_1_eco.def

# Timing on extracted parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/6_1_eco.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/6_1_eco.spef
}
set timing_stage 6_1_eco
source flow/timing_report.tcl
set clock_stage 6_1_eco
source flow/clock_report.tcl
