# Kandy-SSE power grid: rails, straps up to M9, macro grids

source flow/setup.tcl
read_db $build_dir/2_floorplan.odb

# Supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# M7 straps are one track wide and stand only on the block's own tracks, VDD on the
# first track after a reserved one (x = 0.080 + 0.192 j um) and VSS on the second.
# pdngen places the first strap's centre at the offset from the core's edge.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_width [expr {[$core dx] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]
set m7_offset [expr {fmod(0.080 - $core_left + 100 * 0.192, 0.192)}]

# M7 is the grid's narrowest link: a 0.032 um strap has 12.5 ohm/um. With a pair every
# 10.752 um the first routed block dropped 6.7%, so a pair now stands every seventh
# pattern (1.344 um), which still leaves 12 of every 14 own tracks to signals.
set m7_pitch [expr {7 * 0.192}]

# M8 and M9 pairs are spread evenly over the core, so that no edge is far from a strap.
# The top M8 strap then also stays clear of the M7 straps' ends (V7.M7.EN.1).
set strap_pitch 10.8
set strap_pair 4.8
proc centred_offset {length pitch pair} {
  set count [expr {int(floor(($length - $pair) / $pitch)) + 1}]
  return [expr {($length - ($count - 1) * $pitch - $pair) / 2.0}]
}
set m8_offset [centred_offset $core_height $strap_pitch $strap_pair]
set m9_offset [centred_offset $core_width $strap_pitch $strap_pair]

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.032 -spacing 0.032 -pitch $m7_pitch -offset $m7_offset -starts_with POWER
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch $strap_pitch -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch $strap_pitch -offset $m9_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen's default V6 and V8 arrays break the via spacing rules.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Macro grid
# M5 straps cross the macros' M4 supply stripes and meet the core grid's M6.
define_pdn_grid -name macro -macro -cells fakeregfile_128x64 -voltage_domains CORE -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid macro -layer M5 -width 0.12 -spacing 0.072 -pitch 1.8 -offset 0.5
add_pdn_connect -grid macro -layers {M4 M5}
add_pdn_connect -grid macro -layers {M5 M6}

# pdngen keeps more than the minimum spacing from a routing obstruction, which leaves
# no room for a strap between two reserved tracks. The M7 blockages are lifted while
# the grid is built and put back unchanged.
set reserved {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  lappend reserved [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  odb::dbObstruction_destroy $obstruction
}
pdngen
foreach shape $reserved {
  odb::dbObstruction_create $block {*}$shape
}

# M8 and M9 have no resistance in the platform, which stops the drop analysis.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

write_stage 2_pdn
