// Owner of the four banks' ports. After a core reset it writes every bank word once
// and then raises init_done. At each gap end it waits for the accumulator to drain,
// starts the tracker pass 16 edges after the gap's last beat and sequences its 128
// reads. The accumulator, the pass and the initialisation never overlap, so the port
// muxes below need no arbitration beyond that order.

module kandy_gap_scheduler (
  input  logic              clk,
  input  logic              reset,

  input  logic              gap_end,
  input  logic              gap_good,
  input  logic [1:0]        gap_frames,
  input  logic [5:0]        gap_alert_level,
  output logic              init_done,

  input  logic              accumulator_busy,
  input  logic              accumulator_read_enable,
  input  logic [6:0]        accumulator_read_address,
  input  logic              accumulator_write_enable,
  input  logic [6:0]        accumulator_write_address,
  input  logic [4*36-1:0]   accumulator_write_data,

  output logic              pass_read_valid,
  output logic [6:0]        pass_read_address,
  output logic              pass_good,
  output logic [1:0]        pass_frames,
  output logic [5:0]        pass_alert_level,
  input  logic              tracker_write_enable,
  input  logic [6:0]        tracker_write_address,
  input  logic [4*64-1:0]   tracker_write_data,

  output logic              pass_start,
  output logic              pass_busy,

  output logic              bank_read_enable,
  output logic [6:0]        bank_read_address,
  output logic              bank_write_enable,
  output logic [6:0]        bank_write_address,
  output logic [4*64-1:0]   bank_write_data,
  output logic [63:0]       bank_write_mask
);

  // Edges are counted from the first clk edge that sees rst_n high. The core leaves
  // reset at edge 5, and a gap start counts from edge 140, so init_done rises at that
  // edge. The initialisation writes land at edges 6 to 133.
  localparam int          RESET_RELEASE_EDGE = 5;
  localparam int          INIT_DONE_EDGE = 140;
  localparam logic [7:0]  INIT_DONE_COUNT = 8'(INIT_DONE_EDGE - RESET_RELEASE_EDGE);
  localparam logic [63:0] INIT_WORD = {12'hFFF, 16'h0000, 6'd0, 30'd0};

  // The first pass read is sampled at edge t_e+16, and gap_end arrives at t_e+1.
  localparam logic [3:0]  PASS_WAIT = 4'd13;

  // initialisation pass
  logic [7:0] init_count;
  logic       init_write;
  logic [6:0] init_address;

  always_ff @(posedge clk) begin
    if (reset) begin
      init_count <= 8'd0;
      init_write <= 1'b0;
      init_address <= 7'd0;
      init_done <= 1'b0;
    end else if (!init_done) begin
      init_count <= init_count + 8'd1;
      init_write <= !init_count[7];
      init_address <= init_count[6:0];
      init_done <= (init_count == INIT_DONE_COUNT);
    end
  end

  // gap configuration for the pass
  always_ff @(posedge clk) begin
    if (reset) begin
      pass_good <= 1'b0;
      pass_frames <= 2'd0;
      pass_alert_level <= 6'd0;
    end else if (gap_end) begin
      pass_good <= gap_good;
      pass_frames <= gap_frames;
      pass_alert_level <= gap_alert_level;
    end
  end

  // wait for the drain
  logic       pass_pending;
  logic [3:0] wait_count;
  logic       pass_launch;

  assign pass_launch = pass_pending && (wait_count == PASS_WAIT) && !accumulator_busy;

  always_ff @(posedge clk) begin
    if (reset) begin
      pass_pending <= 1'b0;
      wait_count <= 4'd0;
    end else if (gap_end) begin
      pass_pending <= 1'b1;
      wait_count <= 4'd0;
    end else if (pass_launch) begin
      pass_pending <= 1'b0;
    end else if (pass_pending && wait_count != PASS_WAIT) begin
      wait_count <= wait_count + 4'd1;
    end
  end

  // pass reads and busy window
  always_ff @(posedge clk) begin
    if (reset) begin
      pass_start <= 1'b0;
      pass_read_valid <= 1'b0;
      pass_read_address <= 7'd0;
      pass_busy <= 1'b0;
    end else begin
      pass_start <= pass_launch;

      if (pass_launch) begin
        pass_read_valid <= 1'b1;
        pass_read_address <= 7'd0;
      end else if (pass_read_valid) begin
        pass_read_valid <= (pass_read_address != 7'd127);
        pass_read_address <= pass_read_address + 7'd1;
      end

      if (pass_launch)
        pass_busy <= 1'b1;
      else if (tracker_write_enable && tracker_write_address == 7'd127)
        pass_busy <= 1'b0;
    end
  end

  // The drain wait and the gap spacing keep the units apart on every port.
  always @(posedge clk) begin
    if (!reset) begin
      assert (!(pass_read_valid && accumulator_read_enable));
      assert (!(tracker_write_enable && accumulator_write_enable));
      assert (!(init_write && (pass_read_valid || tracker_write_enable || accumulator_read_enable || accumulator_write_enable)));
    end
  end

  // read port
  assign bank_read_enable = pass_read_valid || accumulator_read_enable;
  assign bank_read_address = pass_read_valid ? pass_read_address : accumulator_read_address;

  // write port
  logic full_word_write;

  assign full_word_write = init_write || tracker_write_enable;
  assign bank_write_enable = full_word_write || accumulator_write_enable;
  assign bank_write_mask = {{28{full_word_write}}, {36{1'b1}}};

  always_comb begin
    if (init_write)
      bank_write_address = init_address;
    else if (tracker_write_enable)
      bank_write_address = tracker_write_address;
    else
      bank_write_address = accumulator_write_address;
  end

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      if (init_write)
        bank_write_data[64*bank +: 64] = INIT_WORD;
      else if (tracker_write_enable)
        bank_write_data[64*bank +: 64] = tracker_write_data[64*bank +: 64];
      else
        bank_write_data[64*bank +: 64] = {28'd0, accumulator_write_data[36*bank +: 36]};
    end
  end

endmodule
