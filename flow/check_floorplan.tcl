# Holds a placed Kandy-SSE database to the floorplan and scan targets.
# The database is $CHECK_ODB; the starting utilisation is read from the floorplan database
# ($FLOORPLAN_ODB, by default the build's own).

source flow/setup.tcl
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set failures 0

proc verdict {name faults detail} {
  if {$faults} {
    puts "FAIL $name: $detail"
    incr ::failures
  } else {
    puts "pass $name: $detail"
  }
}

proc microns {value} {
  return [expr {$value / double($::dbu)}]
}

# Starting utilisation, 46% within half a point
set floorplan_db [odb::dbDatabase_create]
set floorplan_file $build_dir/2_floorplan.odb
if {[info exists ::env(FLOORPLAN_ODB)]} {
  set floorplan_file $::env(FLOORPLAN_ODB)
}
odb::read_db $floorplan_db $floorplan_file
set floorplan [[$floorplan_db getChip] getBlock]
set area 0
foreach inst [$floorplan getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} continue
  set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
}
set core [$floorplan getCoreArea]
set utilisation [expr {100.0 * $area / (double([$core dx]) * [$core dy])}]
verdict utilisation [expr {abs($utilisation - 46.0) > 0.5}] [format "%.2f%% of the core at the floorplan" $utilisation]

# Outline
set aspect [expr {double([$die dx]) / [$die dy]}]
verdict aspect [expr {abs($aspect - 1.5) > 0.001}] [format "%.4f (%.3f x %.3f um)" $aspect [microns [$die dx]] [microns [$die dy]]]
set track [expr {round(0.192 * $dbu)}]
verdict die_grid [expr {[$die xMin] % $track || [$die yMin] % $track || [$die dx] % $track}] \
  "origin ([microns [$die xMin]], [microns [$die yMin]]), width [microns [$die dx]] um on 0.192 um"

# Macros: columns, orientation and keep-out
set halo [expr {round(2.0 * $dbu)}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
verdict macro_count [expr {[llength $macros] != 6}] "[llength $macros] register files"
set faults {}
set channel_west 0
set channel_east [$die xMax]
foreach macro $macros {
  set name [$macro getName]
  set box [$macro getBBox]
  set centre [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_x 0
  set pins 0
  foreach iterm [$macro getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} continue
    set pin_x [expr {$pin_x + [[$iterm getBBox] xMin]}]
    incr pins
  }
  set faces [expr {$pin_x / $pins > $centre ? "east" : "west"}]
  if {[regexp {u_bank([0-3])\.} $name -> bank]} {
    set wanted [expr {$bank < 2 ? "east" : "west"}]
    if {$bank < 2} {
      set channel_west [expr {max($channel_west, [$box xMax])}]
    } else {
      set channel_east [expr {min($channel_east, [$box xMin])}]
    }
  } else {
    set wanted west
    if {[$box xMax] < [[$block getCoreArea] xMax] - round(0.054 * $dbu)} {
      lappend faults "$name is not on the east edge"
    }
  }
  if {$faces ne $wanted} {
    lappend faults "$name faces $faces"
  }
  foreach row [$block getRows] {
    set rbox [$row getBBox]
    if {[$rbox xMin] < [$box xMax] + $halo && [$box xMin] - $halo < [$rbox xMax] &&
        [$rbox yMin] < [$box yMax] + $halo && [$box yMin] - $halo < [$rbox yMax]} {
      lappend faults "row [$row getName] lies within 2 um of $name"
      break
    }
  }
}
if {$channel_west >= $channel_east} {
  lappend faults "bank columns do not leave a channel"
}
verdict macros [llength $faults] [expr {[llength $faults] ? [join $faults "; "] : [format "banks face a %.1f um channel, report buffers on the east edge, 2 um keep-out" [microns [expr {$channel_east - $channel_west}]]]}]

# Pins: side and layer
set faults {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[string match s_axis_* $name]} {
    set side west
    set layers {M4 M6}
  } elseif {[string match m_axis_* $name] || $name eq "radar_alert"} {
    set side east
    set layers {M4 M6}
  } else {
    set side north
    set layers {M5}
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      switch $side {
        west  { set edge [expr {[$box xMin] == [$die xMin]}] }
        east  { set edge [expr {[$box xMax] == [$die xMax]}] }
        north { set edge [expr {[$box yMax] == [$die yMax]}] }
      }
      if {!$edge || $layer ni $layers} {
        lappend faults "$name on $layer off the $side edge"
      }
    }
  }
}
verdict pins [llength $faults] [expr {[llength $faults] ? [join [lrange $faults 0 9] "; "] : "[llength [$block getBTerms]] ports on their edges and layers"}]

# Layers: the stage setup's ranges, supplies on M8 and M9
# The ranges are stored in the database from the floorplan on, and routing stays
# inside them (signals up to the top of their range, clocks up to the top of theirs).
set faults {}
proc layer_level {name} {
  return [[$::tech findLayer $name] getRoutingLevel]
}
lassign [split $signal_layers -] signal_bottom signal_top
lassign [split $clock_layers -] clock_bottom clock_top
set stored [list [$block getMinRoutingLayer] [$block getMaxRoutingLayer] [$block getMinLayerForClock] [$block getMaxLayerForClock]]
set wanted [lmap name [list $signal_bottom $signal_top $clock_bottom $clock_top] {layer_level $name}]
if {$stored ne $wanted} {
  lappend faults "database layer ranges (levels) $stored, setup gives $wanted"
}
foreach bterm [$block getBTerms] {
  set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set level [[$box getTechLayer] getRoutingLevel]
      if {$supply && [[$box getTechLayer] getName] ne "M9"} {
        lappend faults "supply pin [$bterm getName] on [[$box getTechLayer] getName]"
      }
      if {!$supply && $level > [layer_level $signal_top]} {
        lappend faults "signal pin [$bterm getName] above $signal_top"
      }
    }
  }
}
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set step [odb::dbWirePathShape]
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  incr routed
  set top 0
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $step]} {
      set shape [$step cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set layer [$via getTopLayer]
      } else {
        set layer [$shape getTechLayer]
      }
      set top [expr {max($top, [$layer getRoutingLevel])}]
    }
  }
  set limit [expr {[$net getSigType] eq "CLOCK" ? $clock_top : $signal_top}]
  if {$top > [layer_level $limit]} {
    lappend faults "[string tolower [$net getSigType]] net [$net getName] routed above $limit"
  }
}
set supply_layers {}
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        dict set supply_layers [[$box getTechLayer] getName] 1
      }
    }
  }
}
foreach layer {M8 M9} {
  if {![dict exists $supply_layers $layer]} {
    lappend faults "no supply straps on $layer"
  }
}
verdict layers [llength $faults] [expr {[llength $faults] ? [join [lrange $faults 0 9] "; "] : "signals $signal_layers and clocks $clock_layers in the database, $routed routed nets inside them, supply straps on [lsort [dict keys $supply_layers]], supply pins on M9"}]

# Reserved M7 tracks: each blocked over the full height, none under a supply shape
set m7 [$tech findLayer M7]
set blocked {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] ne $m7} continue
  dict set blocked [expr {([$box xMin] + [$box xMax]) / 2}] [list [$box yMin] [$box yMax] [expr {[$box xMax] - [$box xMin]}]]
}
set half [expr {[$m7 getWidth] / 2}]
set faults {}
set tracks 0
for {set x [expr {round(0.016 * $dbu)}]} {$x < [$die xMax]} {incr x $track} {
  incr tracks
  if {![dict exists $blocked $x]} {
    lappend faults "track at [microns $x] um not blocked"
    continue
  }
  lassign [dict get $blocked $x] low high width
  if {$low > [$die yMin] || $high < [$die yMax] || $width < [$m7 getWidth]} {
    lappend faults "track at [microns $x] um blocked only in part"
  }
}
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $m7} continue
      set first [expr {int(ceil(([$box xMin] - $half - round(0.016 * $dbu)) / double($track)))}]
      set x [expr {round(0.016 * $dbu) + $first * $track}]
      if {$x - $half < [$box xMax]} {
        lappend faults "$name M7 shape at [microns [$box xMin]] um covers the reserved track at [microns $x] um"
      }
    }
  }
}
verdict reserved_m7 [llength $faults] [expr {[llength $faults] ? [join [lrange $faults 0 9] "; "] : "$tracks tracks blocked over the full height, no supply shape on one"}]

# Scan: no plain flop but the reset synchronizers' asynchronous ones
# Spare flops (spare_*) have SI and SE tied low and are counted apart.
set plain {}
set scan 0
set spares 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match spare_* [$inst getName]] && [string match SDF* $master]} {
    incr spares
  } elseif {[string match SDF* $master]} {
    incr scan
    foreach pin {SE SI} {
      if {[[$inst findITerm $pin] getNet] eq "NULL"} {
        lappend plain "[$inst getName]/$pin unconnected"
      }
    }
  } elseif {[string match DFF* $master] && ![regexp {^u_(core_reset|apb_reset|core_reset_apb)\.sync_q} [$inst getName]]} {
    lappend plain [$inst getName]
  }
}
verdict scan [expr {[llength $plain] || !$scan}] [expr {[llength $plain] ? [join [lrange $plain 0 9] "; "] : "$scan scan flops and $spares spare flops, no other flop outside the reset synchronizers"}]

if {$failures} {
  utl::error FLW 120 "$failures floorplan or scan checks failed"
}
