include = "signoff/kandy_sse.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/kandy_sse/1_synth.v"
odb = "build/kandy_sse/6_final.odb"
gds = "build/kandy_sse/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/kandy_sse_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kandy_sse_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/kandy_sram_monitor_pkg.sv", "tb/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after synthesis; the RTL has the scan ports only"
