# Incremental reroute of a routed block, shared by the ECO and its rehearsal

# Wire shapes of a net as {layers xMin yMin xMax yMax} lists, decoded from its wire
# A via carries both its metal layers and its full outline, which is enough for
# connectivity. The router's small patches (RECT entries) are left out.
proc eco_wire_shapes {net} {
  set shapes {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $shapes
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layer NULL
  set width 0
  set previous {}
  set points [dict create]
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $::odb::dbWireDecoder_END_DECODE} {
      break
    }
    switch $opcode {
      0 - 2 - 3 {
        set layer [$decoder getLayer]
        set width [$layer getWidth]
        set previous {}
      }
      1 {
        set layer [$decoder getLayer]
        set width [$layer getWidth]
        set previous {}
        set junction [$decoder getJunctionValue]
        if {[dict exists $points $junction]} {
          set previous [dict get $points $junction]
        }
      }
      4 - 5 {
        set point [lrange [$decoder getPoint] 0 1]
        dict set points [$decoder getJunctionId] $point
        if {[llength $previous]} {
          lassign $previous x0 y0
          lassign $point x1 y1
          set half [expr {$width / 2}]
          lappend shapes [list [$layer getName] [expr {min($x0, $x1) - $half}] [expr {min($y0, $y1) - $half}] \
            [expr {max($x0, $x1) + $half}] [expr {max($y0, $y1) + $half}]]
        }
        set previous $point
      }
      6 - 7 {
        if {$opcode == 6} {
          set via [$decoder getVia]
        } else {
          set via [$decoder getTechVia]
        }
        set box [$via getBBox]
        lassign $previous x y
        lappend shapes [list [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]] \
          [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
        if {[$layer getName] eq [[$via getBottomLayer] getName]} {
          set layer [$via getTopLayer]
        } else {
          set layer [$via getBottomLayer]
        }
        set width [$layer getWidth]
      }
      11 {
        set width [[$decoder getRule] getWidth]
      }
    }
  }
  return $shapes
}

proc eco_wire_snapshot {} {
  set snapshot [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    dict set snapshot [$net getName] [eco_wire_shapes $net]
  }
  return $snapshot
}

# Open the routed block for edits
# Call after flow/setup.tcl, read_db and the constraints, and before any edit, so that
# incremental global routing sees the edits. The fill comes out so that the router sees
# the sites as the first route did, and every placed cell is locked so that
# detailed_placement can move only cells that the ECO adds.
proc eco_open {start_db} {
  set ::eco_start_db $start_db
  set ::eco_start_wires [eco_wire_snapshot]
  remove_fillers

  set ::eco_locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend ::eco_locked $inst
    }
  }
  utl::info FLW 70 "[llength $::eco_locked] placed cells locked"

  set_layer_ranges
  set_global_routing_layer_adjustment $::signal_layers 0.25
  global_route -start_incremental
}

# Legalize the new cells and unlock the old ones
proc eco_place {} {
  detailed_placement
  check_placement -verbose
  foreach inst $::eco_locked {
    $inst setPlacementStatus PLACED
  }
}

# Reroute the nets whose pins changed, then fill and power
# Returns the number of violations in the router's report.
proc eco_reroute {nets drc_report} {
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental

  # On a routed block the router checks every kept wire again, and it holds the pin vias
  # of the clock trunks to the double spacing of the tree's non-default rule, which
  # their first route did not. That flagged 73 spacing faults against the rails on
  # release 1.0, and the repair iterations then rerouted every trunk. The rule is taken
  # off the kept nets for the route and put back after it. A rerouted net keeps its rule.
  set rerouted [dict create]
  foreach net $nets {
    dict set rerouted [$net getName] 1
  }
  set kept_rules {}
  foreach net [[ord::get_db_block] getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && ![dict exists $rerouted [$net getName]]} {
      lappend kept_rules $net $rule
      $net setNonDefaultRule NULL
    }
  }
  utl::info FLW 76 "non-default rule taken off [expr {[llength $kept_rules] / 2}] kept nets for the route"

  file delete $drc_report
  detailed_route -output_drc $drc_report -drc_report_iter_step 1 -droute_end_iter 64 -verbose 1
  foreach {net rule} $kept_rules {
    $net setNonDefaultRule $rule
  }

  # The router writes the kept rule nets back without their rule records, so their
  # wires no longer name the rule, although not a shape moved. Each one whose shapes are
  # still those of the start is copied back from the start database, whose technology
  # and rules are the same.
  set start [odb::dbDatabase_create]
  odb::read_db $start $::eco_start_db
  set start_block [[$start getChip] getBlock]
  set restored 0
  foreach {net rule} $kept_rules {
    if {[dict get $::eco_start_wires [$net getName]] ne [eco_wire_shapes $net]} continue
    set original [$start_block findNet [$net getName]]
    if {$original eq "NULL" || [$original getWire] eq "NULL"} {
      utl::error FLW 77 "[$net getName] has no wiring in $::eco_start_db"
    }
    odb::dbWire_destroy [$net getWire]
    [odb::dbWire_create $net] append [$original getWire]
    incr restored
  }
  odb::dbDatabase_destroy $start
  utl::info FLW 78 "wiring of $restored of [expr {[llength $kept_rules] / 2}] kept rule nets copied back from the start database"
  set violations 0
  if {[file exists $drc_report]} {
    set violations [regexp -all -line {^\s*violation type:} [exec cat $drc_report]]
  }
  utl::info FLW 71 "$violations routing violations after the reroute"

  set fillers {}
  foreach vt {L SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
      lappend fillers ${cell}_ASAP7_75t_$vt
    }
  }
  filler_placement $fillers
  check_placement -verbose
  global_connect
  return $violations
}

# Nets whose wiring differs from the block that eco_open saw, new nets included
proc eco_changed_nets {} {
  set changed {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $::eco_start_wires $name]
        || [dict get $::eco_start_wires $name] ne [eco_wire_shapes $net]} {
      lappend changed $net
    }
  }
  return $changed
}

# Nets with a wire shape on M7 or above
proc eco_nets_above_range {} {
  set top [[[ord::get_db_tech] findLayer M6] getRoutingLevel]
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    foreach shape [eco_wire_shapes $net] {
      foreach name [lindex $shape 0] {
        if {[[[ord::get_db_tech] findLayer $name] getRoutingLevel] > $top} {
          lappend found $net
          break
        }
      }
      if {[lindex $found end] eq $net} {
        break
      }
    }
  }
  return $found
}

proc eco_root {array_name i} {
  upvar $array_name group
  while {$group($i) != $i} {
    set group($i) $group($group($i))
    set i $group($i)
  }
  return $i
}

# Connectivity of one net's wire and pins
# Shapes that touch on a common layer are joined, and so are the shapes of one pin. The net is open when its pins do not all end up in one group.
proc eco_net_is_open {net} {
  set shapes [eco_wire_shapes $net]
  set pins {}
  foreach iterm [$net getITerms] {
    set first [llength $shapes]
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      lappend shapes [list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
    lappend pins [list $first [llength $shapes]]
  }
  foreach bterm [$net getBTerms] {
    set first [llength $shapes]
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    lappend pins [list $first [llength $shapes]]
  }
  if {[llength $pins] < 2} {
    return 0
  }

  set count [llength $shapes]
  for {set i 0} {$i < $count} {incr i} {
    set group($i) $i
  }
  foreach pin $pins {
    lassign $pin first end
    for {set i [expr {$first + 1}]} {$i < $end} {incr i} {
      set group([eco_root group $i]) [eco_root group $first]
    }
  }
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $shapes $i] layer_i x0 y0 x1 y1
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
      lassign [lindex $shapes $j] layer_j u0 v0 u1 v1
      if {$u0 > $x1 || $x0 > $u1 || $v0 > $y1 || $y0 > $v1} continue
      foreach layer $layer_i {
        if {$layer in $layer_j} {
          set group([eco_root group $i]) [eco_root group $j]
          break
        }
      }
    }
  }

  set roots {}
  foreach pin $pins {
    lassign $pin first end
    if {$first == $end} {
      return 1
    }
    dict set roots [eco_root group $first] 1
  }
  return [expr {[dict size $roots] > 1}]
}
