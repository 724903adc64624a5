include = "signoff/kandy_sse.limits.toml"
name = "kandy_sse_1_2"
design = "v1_2/design.json"
patience = 4

# Version 1.2: version 1.1's function laid out again, with spare cells. Equivalence
# compares the final netlist with version 1.1's own synthesis.
[files]
synth = "build/kandy_sse_alert_bin/1_synth.v"
odb = "build/kandy_sse_1_2/6_final.odb"
gds = "build/kandy_sse_1_2/6_final.gds"

# A new layout inside version 1.1's outline, with its ports, pins and pin order, so
# that the chip's floorplan and its routes over the block stay
[frozen]
start = "build/kandy_sse_alert_bin/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "version 1.2 replaces version 1.1 in the chip's floorplan without moving a pin"

# Goals from the plan, section Version 1.2: area and power recovery
[[goal]]
figure = "cell_area_um2"
max = 7800.0

[[goal]]
figure = "power_mw"
max = 72.0

[[goal]]
figure = "setup_slack_ns"
min = 0.010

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

# Crossings between clk and pclk
[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.request", "u_regs.acknowledge"]
reason = "the four-phase request and acknowledge, each through a two-flop kandy_sync"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.sync_q", "u_core_reset_apb.sync_q"]
reason = "rst_n is asserted asynchronously and released through a reset synchronizer on each clock"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_reset.sync_q"]
reason = "presetn is asserted asynchronously and released through a reset synchronizer on pclk"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.request_write", "u_bridge.request_address", "u_bridge.request_write_data"]
to = ["u_regs.access_write", "u_regs.access_word", "u_regs.access_data"]
reason = "held by the bridge from before the request rises until the acknowledge is seen, and sampled only when the synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_regs.response_read_data", "u_regs.response_error"]
to = ["u_bridge.read_data_q", "u_bridge.error_q"]
reason = "held by the register file while the acknowledge is high, and sampled by the bridge only when the synchronized acknowledge is seen"

# Ports that the register map leaves unused
[[allow]]
what = "unread_input"
names = ["paddr[1]", "paddr[0]", "pwdata[16]", "pwdata[17]", "pwdata[18]", "pwdata[19]", "pwdata[20]", "pwdata[21]", "pwdata[22]", "pwdata[23]", "pwdata[24]", "pwdata[25]", "pwdata[26]", "pwdata[27]", "pwdata[28]", "pwdata[29]", "pwdata[30]", "pwdata[31]"]
reason = "registers are word aligned and at most 16 bits wide, so the byte address and the upper write data are not used"

[[allow]]
what = "constant_output"
names = ["prdata[18]", "prdata[19]", "prdata[21]", "prdata[23]", "prdata[26]", "prdata[28]", "prdata[29]", "prdata[31]"]
reason = "only the ID register drives the upper read data, and these bits of its constant 0x4B53 are 0"
