# Kandy-SSE abstract and netlist for chip integration

source flow/setup.tcl
read_db $build_dir/6_final.odb

set block [ord::get_db_block]
set views $build_dir/views
file mkdir $views

# Abstract
# The M7 blockages stand for the chip's wires and are removed before the abstract is
# written. Every occupied layer then becomes one obstruction, so the one on M7 is cut
# into strips over the block's own tracks, each 0.032 um from the reserved track on
# either side (x = 0.192 j + 0.064 to 0.192 j + 0.160).
foreach obstruction [$block getObstructions] {
  odb::dbObstruction_destroy $obstruction
}
write_abstract_lef -bloat_occupied_layers $views/kandy_sse_full.lef

set die_width [expr {[[$block getDieArea] xMax] / double([$block getDbUnitsPerMicron])}]
set source [open $views/kandy_sse_full.lef]
set target [open $views/kandy_sse.lef w]
set layer ""
set section ""
while {[gets $source line] >= 0} {
  set words [regexp -all -inline {\S+} $line]
  set keyword [lindex $words 0]
  if {$keyword eq "OBS"} {
    set section obs
  } elseif {$keyword eq "END"} {
    set section ""
  }
  if {$keyword eq "LAYER"} {
    set layer [lindex $words 1]
  }
  if {$section eq "obs" && $layer eq "M7" && $keyword eq "RECT"} {
    lassign [lrange $words 1 4] x_low y_low x_high y_high
    for {set j 0} {0.192 * $j + 0.064 < min($x_high, $die_width)} {incr j} {
      set strip_low [expr {max(0.192 * $j + 0.064, $x_low)}]
      set strip_high [expr {min(0.192 * $j + 0.160, $x_high)}]
      if {$strip_high > $strip_low} {
        puts $target [format "     RECT  %.3f %s %.3f %s ;" $strip_low $y_low $strip_high $y_high]
      }
    }
    continue
  }
  puts $target $line
}
close $source
close $target
file delete $views/kandy_sse_full.lef

# Netlist without fill, decap and taps
set physical {}
foreach master [lsort -unique [lmap inst [$block getInsts] {[$inst getMaster] getName}]] {
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
    lappend physical $master
  }
}
write_verilog -remove_cells $physical $views/kandy_sse.v
