# Kandy-SSE layout, placement and congestion pictures

set picture_dir $::env(PICTURE_DIR)
file mkdir $picture_dir
read_db $::env(PICTURE_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Picture area and scale bar
# save_image leaves out the GUI's own scale bar, so a ruler below the die stands in for it.
set die [$block getDieArea]
set die_left [ord::dbu_to_microns [$die xMin]]
set die_bottom [ord::dbu_to_microns [$die yMin]]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]
set margin [expr {0.01 * $die_width}]
set area [list [expr {$die_left - $margin}] [expr {$die_bottom - 0.09 * $die_height}] \
  [expr {$die_left + $die_width + $margin}] [expr {$die_bottom + $die_height + $margin}]]

set scale_length 1
foreach length {2 5 10 20 50 100 200 500 1000} {
  if {$length <= $die_width / 6} {
    set scale_length $length
  }
}
set scale_y [expr {$die_bottom - 0.05 * $die_height}]
gui::add_ruler $die_left $scale_y [expr {$die_left + $scale_length}] $scale_y "\u00b5m" scale
set key_position [list [expr {$die_left + $scale_length + 0.1 * $die_width}] $scale_y]

proc save_picture {name} {
  set path $::picture_dir/$name
  file delete $path
  save_image -area $::area -width 1200 $path
  if {![file exists $path] || [file size $path] == 0} {
    utl::error FLW 160 "$path was not written"
  }
  utl::info FLW 161 "wrote $path"
}

# Common view
gui::clear_highlights -1
gui::clear_selections
gui::set_display_controls "Misc/Instances/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Blockages/Routing" visible false
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Shape Types/Routing/Vias" visible false

# Routed layout
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}

if {$routed} {
  # Colors are RRGGBBAA. The signal layers are translucent, so that the clock stands out.
  foreach {layer color} {
    M1 #80808040
    M2 #4a6fc050
    M3 #40a07050
    M4 #40c0b080
    M5 #b060d080
    M6 #6090ff90
    M7 #e05070a0
  } {
    gui::set_display_controls "Layers/$layer" color $color
  }
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
      gui::highlight_net [$net getName] 1
    }
  }
  add_label -position $key_position -anchor "left center" -color yellow "clock nets"
  save_picture layout.png
  gui::clear_highlights -1
  gui::clear_labels
}

# Placement
gui::set_display_controls "Nets/*" visible false
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![$master isBlock]} {
    gui::highlight_inst [$inst getName] 2
  }
}
add_label -position $key_position -anchor "left center" -color cyan "flip-flops"
save_picture placement.png
gui::clear_highlights -1
gui::clear_labels

# Global-routing grid
# A session holds one database, so the GCell grid of PICTURE_GRT_ODB is copied into the
# block's own grid. A routed database keeps the grid that global routing left.
set grid [$block getGCellGrid]
if {[info exists ::env(PICTURE_GRT_ODB)] && $::env(PICTURE_GRT_ODB) ne ""} {
  set routing_db [odb::dbDatabase_create]
  odb::read_db $routing_db $::env(PICTURE_GRT_ODB)
  set source [[[$routing_db getChip] getBlock] getGCellGrid]
  if {$source eq "NULL"} {
    utl::error FLW 162 "$::env(PICTURE_GRT_ODB) holds no global routing"
  }
  if {$grid eq "NULL"} {
    set grid [odb::dbGCellGrid_create $block]
  } else {
    $grid resetGrid
  }
  $grid addGridPatternX {*}[$source getGridPatternX 0]
  $grid addGridPatternY {*}[$source getGridPatternY 0]
  set columns [llength [$grid getGridX]]
  set rows [llength [$grid getGridY]]
  foreach layer [$tech getLayers] {
    if {[$layer getRoutingLevel] == 0} continue
    set source_layer [[$routing_db getTech] findLayer [$layer getName]]
    for {set x 0} {$x < $columns} {incr x} {
      for {set y 0} {$y < $rows} {incr y} {
        $grid setCapacity $layer $x $y [$source getCapacity $source_layer $x $y]
        $grid setUsage $layer $x $y [$source getUsage $source_layer $x $y]
      }
    }
  }
  utl::info FLW 163 "global routing from $::env(PICTURE_GRT_ODB)"
} elseif {$grid eq "NULL" && $routed} {
  utl::error FLW 164 "the routed database holds no global routing, so PICTURE_GRT_ODB must name one"
} elseif {$grid eq "NULL"} {
  utl::info FLW 165 "no global routing in the database, so no congestion picture"
}

# Usage per layer and congestion map
# The grid counts blocked tracks as used, so GCells over the macros, under the power
# straps and on the reserved M7 tracks read high even where no wire runs.
if {$grid ne "NULL"} {
  set columns [llength [$grid getGridX]]
  set rows [llength [$grid getGridY]]
  foreach layer [$tech getLayers] {
    if {[$layer getRoutingLevel] == 0} continue
    set capacity 0
    set usage 0
    set worst 0
    set full 0
    for {set x 0} {$x < $columns} {incr x} {
      for {set y 0} {$y < $rows} {incr y} {
        set gcell_capacity [$grid getCapacity $layer $x $y]
        set gcell_usage [$grid getUsage $layer $x $y]
        set capacity [expr {$capacity + $gcell_capacity}]
        set usage [expr {$usage + $gcell_usage}]
        if {$gcell_capacity > 0} {
          set worst [expr {max($worst, $gcell_usage / $gcell_capacity)}]
          if {$gcell_usage >= $gcell_capacity} {
            incr full
          }
        }
      }
    }
    if {$capacity == 0} continue
    utl::info FLW 166 [format "%s usage: worst GCell %.0f%%, mean %.0f%%, %d of %d GCells full" \
      [$layer getName] [expr {100 * $worst}] [expr {100.0 * $usage / $capacity}] $full \
      [expr {$columns * $rows}]]
  }

  gui::set_display_controls "Heat Maps/Routing Congestion" visible true
  gui::set_heatmap Routing Layer All
  gui::set_heatmap Routing ShowLegend 1
  gui::set_heatmap Routing rebuild
  save_picture congestion.png
}
