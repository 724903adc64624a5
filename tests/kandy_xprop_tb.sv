// Four-state check: no control output of kandy_sse is unknown once both resets have acted

module kandy_xprop_tb;

  import kandy_sram_monitor_pkg::*;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  logic s_axis_tvalid = 1'b0;
  logic [127:0] s_axis_tdata = 'x;
  logic [4:0] s_axis_tuser = 'x;
  logic m_axis_tvalid;
  logic m_axis_tready = 1'b1;
  logic [63:0] m_axis_tdata;
  logic m_axis_tlast;
  logic radar_alert;
  logic [11:0] paddr = 'x;
  logic psel = 1'b0;
  logic penable = 1'b0;
  logic pwrite = 1'b0;
  logic [31:0] pwdata = 'x;
  logic [31:0] prdata;
  logic pready;
  logic pslverr;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  kandy_sse dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tuser(s_axis_tuser),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tlast(m_axis_tlast),
    .radar_alert(radar_alert),
    .paddr(paddr),
    .psel(psel),
    .penable(penable),
    .pwrite(pwrite),
    .pwdata(pwdata),
    .prdata(prdata),
    .pready(pready),
    .pslverr(pslverr),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  always #0.5 clk = ~clk;

  initial begin
    #3.37;
    forever #5 pclk = ~pclk;
  end

  // +inject_undriven leaves the checked copy of radar_alert floating, to show
  // that the check catches it
  bit inject_undriven = 1'b0;
  wire checked_alert = inject_undriven ? 1'bz : radar_alert;

  int errors = 0;
  bit checking = 1'b0;
  int clk_cycles = 0;
  int report_words = 0;
  bit alert_seen = 1'b0;

  task automatic report_unknown(string name, logic [15:0] value);
    errors++;
    if (errors <= 10) $display("ERROR %0.3f ns: %s is %b", $realtime, name, value);
  endtask

  always @(posedge clk) begin
    if (checking) begin
      clk_cycles++;
      if ($isunknown(m_axis_tvalid)) report_unknown("m_axis_tvalid", 16'(m_axis_tvalid));
      if ($isunknown(m_axis_tlast)) report_unknown("m_axis_tlast", 16'(m_axis_tlast));
      if ($isunknown(checked_alert)) report_unknown("radar_alert", {15'd0, checked_alert});
      if ($isunknown(scan_out)) report_unknown("scan_out", scan_out);
      if (m_axis_tvalid === 1'b1 && $isunknown(m_axis_tdata)) report_unknown("m_axis_tdata", m_axis_tdata[15:0]);
      if (m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1) report_words++;
      if (checked_alert === 1'b1) alert_seen = 1'b1;
`ifdef ALERT_BIN_REGISTERS
      if ($isunknown(dut.u_report.alert_bin)) report_unknown("u_report.alert_bin", 16'(dut.u_report.alert_bin));
`endif
    end
  end

  always @(posedge pclk) begin
    if (checking) begin
      if ($isunknown(pready)) report_unknown("pready", 16'(pready));
      if ($isunknown(pslverr)) report_unknown("pslverr", 16'(pslverr));
      if (pready === 1'b1 && $isunknown(prdata)) report_unknown("prdata", prdata[15:0]);
    end
  end

  // APB requester, driving a tenth of a period after the edge
  task automatic apb(bit write, logic [11:0] address, logic [31:0] data);
    @(posedge pclk);
    #1;
    psel = 1'b1;
    pwrite = write;
    paddr = address;
    pwdata = write ? data : 'x;
    @(posedge pclk);
    #1;
    penable = 1'b1;
    do @(posedge pclk); while (pready !== 1'b1);
    #1;
    psel = 1'b0;
    penable = 1'b0;
    paddr = 'x;
    pwdata = 'x;
  endtask

  function automatic logic [31:0] noise_bin();
    return {16'($urandom_range(0, 2046) - 1023), 16'($urandom_range(0, 2046) - 1023)};
  endfunction

  // One gap of F = 1 with random bins and a pulse in lane 3 of beat 120, so that
  // the pass alerts; data and sideband are unknown between beats
  task automatic send_gap();
    for (int chain = 0; chain < 4; chain++) begin
      for (int beat = 0; beat < 128; beat++) begin
        @(posedge clk);
        #0.1;
        s_axis_tvalid = 1'b1;
        s_axis_tdata = {beat == 120 ? {16'd30000, 16'd30000} : noise_bin(), noise_bin(), noise_bin(), noise_bin()};
        s_axis_tuser = {chain == 3 && beat == 127, chain == 0 && beat == 0, beat == 0, 2'(chain)};
      end
      repeat (2) begin
        @(posedge clk);
        #0.1;
        s_axis_tvalid = 1'b0;
        s_axis_tdata = 'x;
        s_axis_tuser = 'x;
      end
    end
  endtask

  initial begin
    inject_undriven = $test$plusargs("inject_undriven");

    // Both resets at their minimum length
    #60.2;
    presetn = 1'b1;
    #7.3;
    rst_n = 1'b1;
    repeat (5) @(posedge clk);
    #0.1;
    clear_flags();
    checking = 1'b1;

    fork
      begin
        apb(1'b1, 12'h010, 32'h1);
        apb(1'b0, 12'h000, 32'h0);
        apb(1'b0, 12'h02C, 32'h0);
        apb(1'b1, 12'h004, 32'h5);
        apb(1'b0, 12'h018, 32'h0);
        apb(1'b0, 12'h030, 32'h0);
      end
      begin
        repeat (150) @(posedge clk);
        send_gap();
      end
    join

    // Let the pass run and the report leave under some backpressure
    repeat (300) begin
      @(posedge clk);
      #0.1;
      m_axis_tready = $urandom_range(0, 1);
    end
    m_axis_tready = 1'b1;
    repeat (200) @(posedge clk);
    apb(1'b0, 12'h018, 32'h0);
    apb(1'b0, 12'h02C, 32'h0);
    apb(1'b1, 12'h018, 32'h1);
    apb(1'b0, 12'h02C, 32'h0);

`ifdef ALERT_BIN_REGISTERS
    // The lane index needs no reset, but the pass must have loaded it
    if ($isunknown(dut.u_tracker.result_lane)) report_unknown("u_tracker.result_lane", 16'(dut.u_tracker.result_lane));
`endif

    if (unknown_writes != 0) begin
      errors++;
      $display("ERROR: %0d bank writes with unknown enable or address after reset",
               unknown_writes);
    end
    if (report_words == 0) begin
      errors++;
      $display("ERROR: no report word left the design");
    end
    if (!alert_seen) begin
      errors++;
      $display("ERROR: the pass did not raise radar_alert");
    end
    $display("checked %0d clk cycles after reset, %0d report words", clk_cycles, report_words);
    if (errors == 0) $display("XPROP PASS");
    else $display("XPROP FAIL %0d unknown outputs", errors);
    $finish;
  end

  initial begin
    #20000;
    $display("XPROP FAIL watchdog");
    $finish;
  end

endmodule
