# Gate netlist of a stitched database, for the scan shift simulation

read_db $::env(SCAN_ODB)
set block [ord::get_db_block]

# Physical-only cells
# Taps, fill and decap have no function and no model, so they are dropped from the
# loaded copy before the netlist is written. The database on disk is not changed.
set removed 0
foreach inst [$block getInsts] {
  if {[regexp {^(CORE_(SPACER|WELLTAP|ANTENNACELL)|ENDCAP.*|COVER.*)$} [[$inst getMaster] getType]]} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
utl::info FLW 401 "$removed physical-only cells left out of the netlist"

write_verilog $::env(SCAN_NETLIST)
