# Kandy-SSE routing: global route, repair, antennas, detailed route, fill

source flow/setup.tcl
read_db $build_dir/$::env(ROUTE_START).odb
set ::clock_tree_built 1
read_constraints
check_constrained
set_dont_use $dont_use
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set reports $build_dir/reports
file mkdir $reports

# Layers
# The detailed router takes the signal range too. With signals allowed on M7 it once
# put a few um of a clock net there, since the clock's range binds only global routing.
set_layer_ranges
set_global_routing_layer_adjustment $signal_layers 0.25

# Global route
# global_route stops on any overflow that its congestion iterations leave.
pin_access
utl::teeFileBegin $reports/5_global_route.txt
global_route -congestion_report_file $reports/5_congestion.rpt -verbose
utl::teeFileEnd
estimate_parasitics -global_routing
set timing_stage 5_global_route
source flow/timing_report.tcl

# Repair on global-route parasitics
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_congestion_repair_design.rpt
estimate_parasitics -global_routing
repair_timing -setup -repair_tns 100 -setup_margin 5
repair_hold
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_congestion_repair_timing.rpt
check_placement -verbose
estimate_parasitics -global_routing
set timing_stage 5_repaired
source flow/timing_report.tcl

# Antennas
# The kit's technology LEF has no antenna rules and no diode cell, so this repair finds
# nothing to do. check_antennas after detailed routing confirms it.
repair_antennas -iterations 5
write_stage 5_1_grt

# Detailed route
detailed_route -output_drc $reports/5_route_drc.rpt -droute_end_iter 64 -verbose 1
write_stage 5_2_route
set violations 0
if {[file exists $reports/5_route_drc.rpt]} {
  set violations [regexp -all -line {^\s*violation type:} [exec cat $reports/5_route_drc.rpt]]
}
utl::info FLW 50 "$violations routing violations"
if {$violations} {
  utl::error FLW 151 "detailed routing left $violations violations, listed in $reports/5_route_drc.rpt"
}
check_antennas -report_file $reports/5_antennas.txt

# Fill
# Decap cells go into every gap wide enough and plain fillers into the rest, each in
# the flavour of its neighbours' implant.
set fillers {}
foreach vt {L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
check_placement -verbose
global_connect

# The database and DEF are written before extraction, which drops the router's patches.
write_stage 6_final
write_def $build_dir/6_final.def

# Timing on extracted parasitics
# The platform has one rule set, which both corners use.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/6_final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/6_final.spef
}
set timing_stage 6_final
source flow/timing_report.tcl
set clock_stage 6_final
source flow/clock_report.tcl
