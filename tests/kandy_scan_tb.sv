// Scan shift through every chain of the kandy_sse gate netlist

`timescale 1ns/1ps

module kandy_scan_tb;

  localparam int CHAINS = 16;
  localparam real PERIOD_NS = 10.0;

  // Both clocks start high, so that the clock gates' latches open on the first falling
  // edge and pass the first rising one.
  logic clk = 1'b1;
  logic pclk = 1'b1;
  always #(PERIOD_NS / 2) clk = ~clk;
  always #(PERIOD_NS / 2) pclk = ~pclk;

  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic [63:0] m_axis_tdata;
  logic [31:0] prdata;
  logic m_axis_tvalid;
  logic m_axis_tlast;
  logic pready;
  logic pslverr;
  logic radar_alert;

  kandy_sse dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .pclk          (pclk),
    .presetn       (1'b1),
    .s_axis_tvalid (1'b0),
    .s_axis_tdata  (128'd0),
    .s_axis_tuser  (5'd0),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (1'b0),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tlast  (m_axis_tlast),
    .radar_alert   (radar_alert),
    .paddr         (12'd0),
    .psel          (1'b0),
    .penable       (1'b0),
    .pwrite        (1'b0),
    .pwdata        (32'd0),
    .prdata        (prdata),
    .pready        (pready),
    .pslverr       (pslverr),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Chain table
  // Each chain's length and whether scan_out shows scan_in inverted come in as
  // +length_K and +inverting_K.
  int length [CHAINS];
  bit inverting [CHAINS];
  int longest = 0;

  // Stimulus and response, one bit a shift cycle
  bit pattern [CHAINS][];
  bit observed [CHAINS][];
  int cycles;

  // Pattern
  // A 31-bit LFSR (x^31 + x^28 + 1) for each chain, each from its own seed, so that
  // crossed or swapped chains show as wrong bits as well.
  function automatic void make_pattern(int chain);
    bit [30:0] state = 31'h1234567 + 31'(chain) * 31'h0BADF00;
    pattern[chain] = new[cycles];
    for (int t = 0; t < cycles; t++) begin
      pattern[chain][t] = state[30];
      state = {state[29:0], state[30] ^ state[27]};
    end
  endfunction

  // A chain of n flops shows the bit applied in cycle t on scan_out after the rising edge
  // of cycle t + n - 1. Returns the number of wrong bits with that delay.
  function automatic int errors_at(int chain, int delay, bit inverted);
    int errors = 0;
    for (int t = delay - 1; t < cycles; t++)
      if (observed[chain][t] != (pattern[chain][t - delay + 1] ^ inverted))
        errors++;
    return errors;
  endfunction

  // The delay at which scan_out follows scan_in, found by search for a failing chain.
  // At least 64 bits must agree, or the chain is reported as not shifting.
  function automatic void measure(int chain, output int delay, output bit inverted);
    delay = 0;
    inverted = 1'b0;
    for (int candidate = 1; candidate <= cycles - 64; candidate++)
      for (int parity = 0; parity < 2; parity++)
        if (delay == 0 && errors_at(chain, candidate, bit'(parity)) == 0) begin
          delay = candidate;
          inverted = bit'(parity);
        end
  endfunction

  initial begin
    int failures = 0;
    int flops = 0;

    kandy_sram_monitor_pkg::recording = 1'b0;

    for (int chain = 0; chain < CHAINS; chain++) begin
      int value;
      if (!$value$plusargs($sformatf("length_%0d=%%d", chain), length[chain]) ||
          !$value$plusargs($sformatf("inverting_%0d=%%d", chain), value) || length[chain] < 1) begin
        $display("SCAN SHIFT FAIL: no length or inversion given for chain %0d", chain);
        $finish;
      end
      inverting[chain] = bit'(value);
      if (length[chain] > longest) longest = length[chain];
      flops += length[chain];
    end

    // Shift
    // The pattern runs twice the longest chain plus 64 cycles, so that every chain has
    // been flushed and then shows more bits than it holds.
    cycles = 2 * longest + 64;
    for (int chain = 0; chain < CHAINS; chain++) begin
      make_pattern(chain);
      observed[chain] = new[cycles];
    end

    @(negedge clk);
    for (int t = 0; t < cycles; t++) begin
      for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = pattern[chain][t];
      @(posedge clk);
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) observed[chain][t] = scan_out[chain];
    end

    // Check
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int errors = errors_at(chain, length[chain], inverting[chain]);
      automatic int checked = cycles - length[chain] + 1;
      if (errors == 0) begin
        $display("chain %0d: %0d flops, %0s, %0d bits checked, 0 wrong", chain, length[chain],
                 inverting[chain] ? "inverting" : "not inverting", checked);
      end else begin
        int delay;
        bit inverted;
        measure(chain, delay, inverted);
        failures++;
        if (delay == 0)
          $display("ERROR chain %0d: %0d of %0d bits wrong, and scan_out follows scan_in at no length up to %0d",
                   chain, errors, checked, cycles - 64);
        else
          $display("ERROR chain %0d: %0d of %0d bits wrong, the chain shifts as %0d flops %0s against %0d %0s in the table",
                   chain, errors, checked, delay, inverted ? "inverting" : "not inverting",
                   length[chain], inverting[chain] ? "inverting" : "not inverting");
      end
    end

    if (failures == 0)
      $display("SCAN SHIFT PASS: %0d chains, %0d flops, %0d shift cycles at %0.1f ns", CHAINS, flops, cycles, PERIOD_NS);
    else
      $display("SCAN SHIFT FAIL: %0d of %0d chains wrong", failures, CHAINS);
    $finish;
  end

  // Watchdog
  initial begin
    #1ms;
    $display("SCAN SHIFT FAIL: watchdog");
    $finish;
  end

endmodule
