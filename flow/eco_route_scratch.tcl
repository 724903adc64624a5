# ECO reroute in a scratch session: the block from a DEF, every net with wiring held
# as fixed special wiring except the nets to route, then global and detailed routing.
# Called by eco_reroute in flow/eco_route.tcl, which copies the routed nets' wires back.
#   ECO_ROUTE_DEF             the block, with the nets to route unwired or as routed before
#   ECO_ROUTE_NETS            file of the names of the nets to route, one a line
#   ECO_ROUTE_LEFS            technology and library LEFs of the block's database
#   ECO_ROUTE_TECH_VIAS       the technology vias of the block's database, in order
#   ECO_ROUTE_LAST_ITERATION  the router's last iteration
#   ECO_ROUTE_DRC             the router's violation report
#   ECO_ROUTE_DB              the routed database written here

source flow/setup.tcl
source flow/eco_route.tcl

foreach lef $::env(ECO_ROUTE_LEFS) {
  read_lef $lef
}
set tech_vias [lmap via [[ord::get_db_tech] getVias] {$via getName}]
if {$tech_vias ne $::env(ECO_ROUTE_TECH_VIAS)} {
  utl::error FLW 92 "the LEFs give the technology vias $tech_vias, the block's database $::env(ECO_ROUTE_TECH_VIAS)"
}
read_def $::env(ECO_ROUTE_DEF)
set block [ord::get_db_block]

set list_file [open $::env(ECO_ROUTE_NETS)]
set to_route [dict create]
foreach name [split [string trim [read $list_file]] "\n"] {
  if {[$block findNet $name] eq "NULL"} {
    utl::error FLW 93 "net $name of the route list is not in the DEF"
  }
  dict set to_route $name 1
}
close $list_file

set held {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL" || [dict exists $to_route [$net getName]]} continue
  lappend held $net
}
eco_hold $held

set_layer_ranges
set_global_routing_layer_adjustment $signal_layers 0.25
global_route
detailed_route -output_drc $::env(ECO_ROUTE_DRC) -drc_report_iter_step 1 \
  -droute_end_iter $::env(ECO_ROUTE_LAST_ITERATION) -verbose 1
write_db $::env(ECO_ROUTE_DB)
