# SLVT share of the standard cells in a Kandy-SSE database ($CHECK_ODB), at most 35%

read_db $::env(CHECK_ODB)
set limit 35.0
if {[info exists ::env(SLVT_LIMIT_PCT)]} {
  set limit $::env(SLVT_LIMIT_PCT)
}

# Count by flavour
# Macros and physical-only cells (taps, fill, decap) are left out.
set flavours {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(CORE_(SPACER|WELLTAP|ANTENNACELL)|ENDCAP.*|COVER.*)$} [$master getType]]} {
    continue
  }
  if {![regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> flavour]} {
    utl::error FLW 411 "[$inst getName] is a [$master getName], not a kit standard cell"
  }
  dict incr flavours $flavour
}

set cells [tcl::mathop::+ 0 {*}[dict values $flavours]]
if {$cells == 0} {
  utl::error FLW 412 "no standard cells in $::env(CHECK_ODB)"
}
set slvt [expr {[dict exists $flavours SL] ? [dict get $flavours SL] : 0}]
set share [expr {100.0 * $slvt / $cells}]

set counts [join [lmap {flavour count} [lsort -stride 2 $flavours] {list $flavour $count}] ", "]
set line [format "SLVT %.2f%% of %d standard cells, limit %s%% (by flavour: %s)" $share $cells $limit $counts]
if {$share > $limit} {
  puts "SLVT CHECK FAIL: $line"
  utl::error FLW 413 "SLVT share over the limit"
}
puts "SLVT CHECK PASS: $line"
