# The region that an ECO changed, on the routed block: new cells highlighted, the
# release 1.0 cells and wires around them dimmed

set picture $::env(PICTURE_PATH)
read_db $::env(PICTURE_ODB)
set block [ord::get_db_block]
set start [odb::dbDatabase_create]
odb::read_db $start $::env(PICTURE_START_ODB)
set start_block [[$start getChip] getBlock]

# New cells, fill aside
set new_cells {}
foreach inst [$block getInsts] {
  if {[regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} continue
  if {[$start_block findInst [$inst getName]] eq "NULL"} {
    lappend new_cells $inst
  }
}
if {![llength $new_cells]} {
  utl::error FLW 170 "no cell of $::env(PICTURE_ODB) is new"
}

# Area: the new cells' bounding box with a 5 um border
set boxes [lmap inst $new_cells {$inst getBBox}]
set left [ord::dbu_to_microns [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]]
set bottom [ord::dbu_to_microns [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]]
set right [ord::dbu_to_microns [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]]
set top [ord::dbu_to_microns [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]]
set area [list [expr {$left - 5}] [expr {$bottom - 5}] [expr {$right + 5}] [expr {$top + 5}]]
utl::info FLW 171 [format "%d new cells in %.1f x %.1f um" [llength $new_cells] \
  [expr {$right - $left}] [expr {$top - $bottom}]]

gui::clear_highlights -1
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/*" visible false
foreach {layer color} {M1 #80808030 M2 #4a6fc040 M3 #40a07040 M4 #40c0b060 M5 #b060d060 M6 #6090ff70} {
  gui::set_display_controls "Layers/$layer" color $color
}
foreach inst $new_cells {
  gui::highlight_inst [$inst getName] 1
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      gui::highlight_net [$net getName] 1
    }
  }
}
add_label -position [list [expr {$left - 4}] [expr {$bottom - 3.5}]] -anchor "left center" -color red \
  "new cells of the ECO and their nets"
file delete $picture
save_image -area $area -width 1200 $picture
if {![file exists $picture] || [file size $picture] == 0} {
  utl::error FLW 172 "$picture was not written"
}
