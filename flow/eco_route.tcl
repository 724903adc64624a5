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
# Call after flow/setup.tcl, read_db and the constraints, and before any edit. The fill
# comes out so that the router sees the sites as the first route did, and every placed
# cell is locked so that detailed_placement can move only cells that the ECO adds.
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
}

# Legalize the new cells and unlock the old ones. With legalise 0 the new cells stand
# where eco_site (flow/eco_steps.tcl) put them, and placement is only checked.
proc eco_place {{legalise 1}} {
  if {$legalise} {
    detailed_placement
  }
  check_placement -verbose
  foreach inst $::eco_locked {
    $inst setPlacementStatus PLACED
  }
}

# Held nets
# A held net is made special, and each shape of its wire becomes a special wire box of
# the same size: its segments and vias as the path iterator gives them, and the router's
# patches (RECT entries), which that iterator leaves out, decoded from the wire's own
# entries. A patch is an offset box from the point before it, on that path's layer.
proc eco_wire_patches {wire} {
  set patches {}
  set length [$wire length]
  for {set i 0} {$i < $length} {incr i} {
    if {([$wire getOpcode $i] & 31) != 14} continue
    set box [list [$wire getData $i]]
    for {set k 1} {$k <= 3} {incr k} {
      if {([$wire getOpcode [expr {$i + $k}]] & 31) != 11} {
        utl::error FLW 79 "[[$wire getNet] getName]: patch at entry $i has no operand $k"
      }
      lappend box [$wire getData [expr {$i + $k}]]
    }
    lappend patches $box
    incr i 3
  }
  return $patches
}

# A net's router patches as {layer xMin yMin xMax yMax} lists
proc eco_patch_boxes {net} {
  set wire [$net getWire]
  set found {}
  if {$wire eq "NULL"} {
    return $found
  }
  set patches [eco_wire_patches $wire]
  if {![llength $patches]} {
    return $found
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set point {}
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $::odb::dbWireDecoder_END_DECODE} {
      break
    }
    switch $opcode {
      0 - 1 - 2 - 3 {
        set layer [$decoder getLayer]
      }
      4 - 5 {
        set point [lrange [$decoder getPoint] 0 1]
      }
      6 - 7 {
        if {$opcode == 6} {
          set via [$decoder getVia]
        } else {
          set via [$decoder getTechVia]
        }
        if {[$layer getName] eq [[$via getBottomLayer] getName]} {
          set layer [$via getTopLayer]
        } else {
          set layer [$via getBottomLayer]
        }
      }
      8 {
        if {![llength $patches] || ![llength $point]} {
          utl::error FLW 80 "[$net getName]: a patch without its entries or its point"
        }
        set patches [lassign $patches patch]
        lassign $point x y
        lassign $patch x1 y1 x2 y2
        lappend found [list [$layer getName] [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
      }
    }
  }
  if {[llength $patches]} {
    utl::error FLW 81 "[$net getName]: [llength $patches] patch entries not met by the decoder"
  }
  return $found
}

proc eco_hold_net {net} {
  set wire [$net getWire]
  set swire [odb::dbSWire_create $net ROUTED]
  set boxes 0
  $::eco_path_iterator begin $wire
  while {[$::eco_path_iterator getNextPath $::eco_path]} {
    while {[$::eco_path_iterator getNextShape $::eco_path_shape]} {
      set shape [$::eco_path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set outline [$via getBBox]
        odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$outline xMin]}] \
          [expr {[$shape yMin] - [$outline yMin]}] STRIPE
      } else {
        set layer [$shape getTechLayer]
        set margin [eco_rule_margin $net $layer]
        eco_hold_box $swire $layer [expr {[$shape xMin] - $margin}] [expr {[$shape yMin] - $margin}] \
          [expr {[$shape xMax] + $margin}] [expr {[$shape yMax] + $margin}]
      }
      incr boxes
    }
  }
  foreach patch [eco_patch_boxes $net] {
    lassign $patch layer_name x1 y1 x2 y2
    eco_hold_box $swire [[ord::get_db_tech] findLayer $layer_name] $x1 $y1 $x2 $y2
    incr boxes
  }
  return $boxes
}

# A held net's non-default spacing, which the router does not apply to special wiring,
# is kept by making its segments on M3 and above wider by the rule's spacing beyond the
# layer's own on each side. The clock trunks have twice the layer's spacing. In run r11,
# with the rule taken off them, new wires ran beside the root at the layer's spacing and
# the root net gained 10% of capacitance, which made every clock arrival of release 1.0
# later (record of run r11). Their vias and M1 and M2 segments, next to cell pins, are
# held at their own size.
proc eco_rule_margin {net layer} {
  set rule [$net getNonDefaultRule]
  if {$rule eq "NULL" || [$layer getRoutingLevel] < 3} {
    return 0
  }
  set key [$rule getName]/[$layer getName]
  if {![dict exists $::eco_rule_margins $key]} {
    set layer_rule [$rule getLayerRule $layer]
    set margin 0
    if {$layer_rule ne "NULL"} {
      set margin [expr {max(0, [$layer_rule getSpacing] - [$layer getSpacing])}]
    }
    dict set ::eco_rule_margins $key $margin
  }
  return [dict get $::eco_rule_margins $key]
}

# One special wire box. The router reads it as a path along its direction, with the
# other side as width and no end extension, which keeps its size exactly if that width
# is even. The smaller side is the width where it can be.
proc eco_hold_box {swire layer x1 y1 x2 y2} {
  set dx [expr {$x2 - $x1}]
  set dy [expr {$y2 - $y1}]
  if {$dy % 2 == 0 && ($dy <= $dx || $dx % 2 != 0)} {
    set direction 1
  } elseif {$dx % 2 == 0} {
    set direction 2
  } else {
    utl::error FLW 82 "[[$swire getNet] getName]: box $x1 $y1 $x2 $y2 on [$layer getName] is odd both ways"
  }
  odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 STRIPE $direction
}

proc eco_hold {nets} {
  set ::eco_path_iterator [odb::dbWirePathItr]
  set ::eco_path [odb::dbWirePath]
  set ::eco_path_shape [odb::dbWirePathShape]
  set ::eco_rule_margins [dict create]
  set boxes 0
  foreach net $nets {
    incr boxes [eco_hold_net $net]
    $net setSpecial
  }
  utl::info FLW 83 "[llength $nets] kept nets held as special wiring ($boxes boxes) for the route"
}

# Reroute the nets whose pins changed, then fill and power
# The route runs in a scratch session of its own, from a DEF of the block (see
# flow/eco_route_scratch.tcl), in which every other net with wiring is held as fixed
# special wiring. On the routed database itself, the router's write-back with held nets
# stopped with a crash in its access-point update, and it rewrites every wire that is
# not of type FIXED. The scratch session's wires of the routed nets are copied back
# into this block, and each copy is compared with its source shape by shape.
# In run r11, with kept nets as ordinary wiring, the router moved 69 of them aside, and
# the clock trunks' non-default rule had to come off for the route (record of run r10).
# Where a new cell's pins can only be reached across a kept wire, a route with every
# kept net held cannot end clean. Each pass that ends with violations therefore adds
# the held nets that its report names to the nets to route, and the next pass routes
# them all again. Passes before the last stop at a few iterations, since their
# remaining faults only name those nets. The router takes a held wire and a cell's
# shapes both as fixed and checks nothing between them, so the kept nets whose wiring
# lies too close to a new cell's shapes (crossing, found by eco_site_crossing in
# flow/eco_steps.tcl) are routed from the first pass.
# Returns the number of violations in the router's last report.
proc eco_reroute {nets drc_report {crossing {}}} {
  set block [ord::get_db_block]
  set names [lmap net $nets {$net getName}]
  if {[llength $crossing]} {
    utl::info FLW 94 "[llength $crossing] kept nets have wiring too close to the new cells' shapes and are routed too: [lsort $crossing]"
  }
  foreach name $crossing {
    if {$name ni $names} {
      lappend names $name
    }
  }
  set work [file dirname $drc_report]/eco_route
  file mkdir $work $::build_dir/logs
  set lefs [list $::platform/lef/[[ord::get_db_tech] getName].lef]
  foreach lib [[ord::get_db] getLibs] {
    lappend lefs $::platform/lef/[$lib getName].lef
  }
  set tech_vias [lmap via [[ord::get_db_tech] getVias] {$via getName}]

  set passes 4
  set released {}
  for {set pass 1} {$pass <= $passes} {incr pass} {
    set def $work/pass$pass.def
    set routed_db $work/pass$pass.odb
    # Global routing passes over nets that have wiring, and the router then has no guide
    # for them, so every pass routes its nets afresh.
    foreach name $names {
      set wire [[$block findNet $name] getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
    write_def $def
    set list_file [open $work/pass$pass.nets w]
    puts $list_file [join $names "\n"]
    close $list_file
    file delete $drc_report $routed_db
    set log $::build_dir/logs/5_eco_route_pass$pass.log
    utl::info FLW 88 "route pass $pass: [llength $names] nets to route, log in $log"
    exec env ECO_ROUTE_DEF=$def ECO_ROUTE_NETS=$work/pass$pass.nets ECO_ROUTE_DB=$routed_db \
      ECO_ROUTE_DRC=$drc_report ECO_ROUTE_LEFS=$lefs ECO_ROUTE_TECH_VIAS=$tech_vias \
      ECO_ROUTE_LAST_ITERATION=[expr {$pass < $passes ? 8 : 64}] \
      openroad -no_init -threads [ord::thread_count] -exit flow/eco_route_scratch.tcl > $log 2>@1
    eco_take_wires $names $routed_db

    set count 0
    set named {}
    if {[file exists $drc_report]} {
      set text [exec cat $drc_report]
      set count [regexp -all -line {^\s*violation type:} $text]
      foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
        set net [$block findNet $name]
        if {$name ni $names && $name ni $named && $net ne "NULL" && [$net getWire] ne "NULL"} {
          lappend named $name
        }
      }
      file copy -force $drc_report $drc_report.pass$pass
    }
    utl::info FLW 85 "route pass $pass: $count violations, [llength $named] held nets named"
    if {$count == 0 || ![llength $named] || $pass == $passes} break
    lappend names {*}$named
    lappend released {*}$named
  }
  utl::info FLW 86 "[llength $released] kept nets let go for the route: [lsort $released]"
  file delete -force $work
  set violations $count

  set fillers {}
  foreach vt {L SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
      lappend fillers ${cell}_ASAP7_75t_$vt
    }
  }
  # filler_placement reuses the placer's picture of the rows from its last command
  # (check_placement in eco_place), from before repair added and resized cells; in run
  # r13's first ECO stage it put fill over 28 of them. check_placement takes the rows
  # afresh from the database.
  check_placement
  filler_placement $fillers
  check_placement -verbose
  global_connect
  return $violations
}

# Wires of the named nets, copied from the scratch session's routed database. The copy
# takes the wire's entries as they stand, so the two technologies must list the same
# vias in the same order, which the scratch session checks; each copied wire is then
# compared with its source shape by shape.
proc eco_take_wires {names routed_db} {
  set source [odb::dbDatabase_create]
  odb::read_db $source $routed_db
  set source_block [[$source getChip] getBlock]
  set block [ord::get_db_block]
  set copied 0
  foreach name $names {
    set net [$block findNet $name]
    set from [$source_block findNet $name]
    if {$net eq "NULL" || $from eq "NULL"} {
      utl::error FLW 89 "$name is missing from the block or from $routed_db"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    if {[$from getWire] eq "NULL"} continue
    [odb::dbWire_create $net] append [$from getWire]
    if {[eco_wire_shapes $net] ne [eco_wire_shapes $from]} {
      utl::error FLW 90 "the copy of $name differs from its routed wire"
    }
    incr copied
  }
  odb::dbDatabase_destroy $source
  utl::info FLW 91 "wires of $copied nets copied from $routed_db"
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
    foreach shape [concat [eco_wire_shapes $net] [eco_patch_boxes $net]] {
      foreach name [lindex $shape 0] {
        set layer [[ord::get_db_tech] findLayer $name]
        if {$layer eq "NULL"} {
          utl::error FLW 96 "[$net getName]: a wire shape on layer '$name', which the technology lacks: $shape"
        }
        if {[$layer getRoutingLevel] > $top} {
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
