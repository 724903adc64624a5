# Maps an ECO's patch logic to the kit's LVT cells, for yosys -c

set platform $::env(FLOW_HOME)/platforms/asap7
set libraries {}
foreach group {AO INVBUF OA SIMPLE} {
  lappend libraries -liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_LVT_SS_nldm_*.lib*] 0]
}

# Area mapping, with the flow's dont-use list
yosys read_verilog -sv $::env(PATCH_SOURCE)
yosys synth -flatten -top $::env(PATCH_TOP)
yosys abc {*}$libraries -dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7* -dont_use ICG* -dont_use SDF*
yosys opt_clean -purge
yosys tee -o $::env(PATCH_NETLIST).stat stat
yosys write_verilog -noattr $::env(PATCH_NETLIST)
