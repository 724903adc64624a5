# Kandy-SSE, functional mode (ps, fF)

# Clocks
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 30 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk pclk}]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The register file macros have a typical view only, so they carry twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# Scan shift is off in mission mode.
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L [all_inputs]
set_load 10 [all_outputs]

# Port delays count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set pclk_outside [at_mean_arrival pclk]

# Bin stream
set_input_delay {*}$clk_outside -max 400 [get_ports {s_axis_tvalid s_axis_tdata[*] s_axis_tuser[*]}]
set_input_delay {*}$clk_outside -min 0 [get_ports {s_axis_tvalid s_axis_tdata[*] s_axis_tuser[*]}]

# Report stream
set_input_delay {*}$clk_outside -max 500 [get_ports m_axis_tready]
set_input_delay {*}$clk_outside -min 0 [get_ports m_axis_tready]
set_output_delay {*}$clk_outside -max 500 [get_ports {m_axis_tvalid m_axis_tdata[*] m_axis_tlast}]
set_output_delay {*}$clk_outside -min 0 [get_ports {m_axis_tvalid m_axis_tdata[*] m_axis_tlast}]

# Alert
set_output_delay {*}$clk_outside -max 550 [get_ports radar_alert]
set_output_delay {*}$clk_outside -min 0 [get_ports radar_alert]

# APB
set_input_delay {*}$pclk_outside -max 4000 [get_ports {paddr[*] psel penable pwrite pwdata[*]}]
set_input_delay {*}$pclk_outside -min 0 [get_ports {paddr[*] psel penable pwrite pwdata[*]}]
set_output_delay {*}$pclk_outside -max 4000 [get_ports {prdata[*] pready pslverr}]
set_output_delay {*}$pclk_outside -min 0 [get_ports {prdata[*] pready pslverr}]

# Scan, chains 0 to 14 on clk and chain 15 on pclk
set clk_scan_in {}
set clk_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend clk_scan_in {*}[get_ports "scan_in\[$chain\]"]
  lappend clk_scan_out {*}[get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$clk_outside -max 500 [concat [get_ports scan_en] $clk_scan_in]
set_input_delay {*}$clk_outside -min 0 [concat [get_ports scan_en] $clk_scan_in]
set_output_delay {*}$clk_outside -max 500 $clk_scan_out
set_output_delay {*}$clk_outside -min 0 $clk_scan_out
set_input_delay {*}$pclk_outside -max 500 [get_ports {scan_in[15]}]
set_input_delay {*}$pclk_outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$pclk_outside -max 500 [get_ports {scan_out[15]}]
set_output_delay {*}$pclk_outside -min 0 [get_ports {scan_out[15]}]

# Resets
set_input_delay {*}$clk_outside 0 [get_ports rst_n]
set_input_delay {*}$pclk_outside 0 [get_ports presetn]
# Both resets are asserted asynchronously and released through two-flop synchronizers,
# so their ports are bounded to one clk period and carry no hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# Crossings between clk and pclk
# Control crosses through two-flop synchronizers and the APB data is held stable by the
# four-phase handshake while it is sampled, so each crossing is bounded to one clk period
# (well inside the two synchronizer cycles) and has no hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
