# Kandy-SSE scan flops: every flop but the reset synchronizers' becomes an SDFH or SDFL

source flow/setup.tcl
read_db $build_dir/2_pdn.odb

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# Swap
# The kit has no scan flop with Q, so a scan twin takes the QN flop of the same drive
# and Vt. Until the chains are stitched, each scan input takes its own flop's output,
# which gives the flop the load and hold check of a short chain link.
set flops [lsearch -all -inline -regexp [lmap inst [$block getInsts] {list $inst [[$inst getMaster] getName]}] {DFF[HL]QNx}]
set swapped 0
foreach entry $flops {
  lassign $entry inst master_name
  regexp {^DFF([HL])QNx([0-9]+)_ASAP7_75t_([A-Z]+)$} $master_name -> edge drive vt
  set scan_master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
  set name [$inst getName]
  set clock [[$inst findITerm CLK] getNet]
  set data [[$inst findITerm D] getNet]
  set output [[$inst findITerm QN] getNet]
  odb::dbInst_destroy $inst
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block ${name}_qn]
  }
  set scan [odb::dbInst_create $block $scan_master $name]
  [$scan findITerm CLK] connect $clock
  [$scan findITerm D] connect $data
  [$scan findITerm QN] connect $output
  [$scan findITerm SI] connect $output
  [$scan findITerm SE] connect $scan_enable
  incr swapped
}
global_connect

# Only the reset synchronizers' asynchronous flops may stay out of scan, since no ASAP7
# scan flop has an asynchronous reset.
set kept {}
foreach inst [$block getInsts] {
  if {![string match DFF* [[$inst getMaster] getName]]} continue
  if {[regexp {^u_(core_reset|apb_reset|core_reset_apb)\.sync_q} [$inst getName]]} continue
  lappend kept [$inst getName]
}
if {[llength $kept]} {
  utl::error FLW 104 "[llength $kept] flops have no scan twin: [lrange $kept 0 9]"
}
utl::info FLW 3 "$swapped flops swapped to scan flops"

write_stage 2_scan
