// Bin stream input. The port register is followed by the gap and frame checks, which decide
// in the cycle after the sampling edge whether a beat belongs to an accepted gap and which
// beat of its frame it is. Only beats of a frame inside an accepted gap are passed on. The
// gap's configuration is copied at its start, and its end is reported with its verdict.
module kandy_stream_in (
  input  logic         clk,
  input  logic         reset,
  input  logic         s_axis_tvalid,
  input  logic [127:0] s_axis_tdata,
  input  logic [4:0]   s_axis_tuser,
  input  logic         init_done,
  input  logic [4:0]   rank_setting,
  input  logic [15:0]  offset_setting,
  input  logic [1:0]   frames_setting,
  input  logic [5:0]   alert_level_setting,
  output logic [4:0]   gap_rank,
  output logic [15:0]  gap_offset,
  output logic [1:0]   gap_frames,
  output logic [5:0]   gap_alert_level,
  output logic         gap_end,
  output logic         gap_good,
  output logic         gap_dropped,
  output logic         beat_valid,
  output logic [6:0]   beat_number,
  output logic [127:0] beat_data
);

  localparam logic [7:0] GAP_SPACING = 8'd160;

  // port registers
  logic         port_valid_q;
  logic [127:0] port_data_q;
  logic [4:0]   port_user_q;

  always_ff @(posedge clk) begin
    if (reset)
      port_valid_q <= 1'b0;
    else
      port_valid_q <= s_axis_tvalid;
    port_data_q <= s_axis_tdata;
    port_user_q <= s_axis_tuser;
  end

  logic [1:0] chain;
  logic       frame_start;
  logic       gap_start;
  logic       gap_finish;

  assign chain = port_user_q[1:0];
  assign frame_start = port_user_q[2];
  assign gap_start = port_user_q[3];
  assign gap_finish = port_user_q[4];

  // Gap acceptance. The spacing counter holds the number of edges since the last accepted
  // gap end and stops at 160, which is also its value after reset.
  logic       present;
  logic       gap_open_q;
  logic [7:0] since_end_q;
  logic       start_allowed;
  logic       accept;
  logic       in_gap;

  assign present = port_valid_q & ~reset;
  assign start_allowed = init_done & (since_end_q == GAP_SPACING);
  assign accept = present & gap_start & ~gap_open_q & start_allowed;
  assign gap_dropped = present & gap_start & ~gap_open_q & ~start_allowed;
  assign in_gap = present & (gap_open_q | accept);

  // frame tracking
  logic       frame_open_q;
  logic [6:0] frame_beats_q;
  logic [1:0] frame_chain_q;
  logic       continuing;
  logic       frame_complete;

  assign continuing = frame_open_q & ~accept;
  assign beat_valid = in_gap & (frame_start | continuing);
  assign beat_number = frame_start ? 7'd0 : frame_beats_q;
  assign beat_data = port_data_q;
  assign frame_complete = beat_valid & ~frame_start & (frame_beats_q == 7'd127);

  // malformed gap
  logic malformed_q;
  logic malformed_now;

  assign malformed_now = in_gap & ((gap_start & gap_open_q)
                                 | (frame_start & continuing)
                                 | (~frame_start & ~continuing)
                                 | (~frame_start & continuing & (chain != frame_chain_q))
                                 | (gap_finish & ~frame_complete));

  // complete frames per chain, saturating
  logic [15:0] frames_q;
  logic [15:0] frames_final;
  logic [3:0]  frames_expected;
  logic        counts_match;

  always_comb begin
    counts_match = 1'b1;
    for (int index = 0; index < 4; index = index + 1) begin
      frames_final[4*index +: 4] = frames_q[4*index +: 4];
      if (frame_complete && frame_chain_q == 2'(index) && frames_q[4*index +: 4] != 4'd15)
        frames_final[4*index +: 4] = frames_q[4*index +: 4] + 4'd1;
      if (frames_final[4*index +: 4] != frames_expected)
        counts_match = 1'b0;
    end
  end

  assign frames_expected = 4'd1 << gap_frames;

  // gap end and verdict
  assign gap_end = in_gap & gap_finish;
  assign gap_good = gap_end & ~malformed_q & ~malformed_now & counts_match;

  always_ff @(posedge clk) begin
    if (reset) begin
      gap_open_q <= 1'b0;
      since_end_q <= GAP_SPACING;
      frame_open_q <= 1'b0;
      frame_beats_q <= 7'd0;
      frame_chain_q <= 2'd0;
      malformed_q <= 1'b0;
      frames_q <= '0;
    end else if (gap_end) begin
      gap_open_q <= 1'b0;
      since_end_q <= 8'd1;
      frame_open_q <= 1'b0;
      malformed_q <= 1'b0;
      frames_q <= '0;
    end else begin
      if (accept)
        gap_open_q <= 1'b1;
      if (since_end_q != GAP_SPACING)
        since_end_q <= since_end_q + 8'd1;
      if (beat_valid) begin
        frame_open_q <= ~frame_complete;
        frame_beats_q <= beat_number + 7'd1;
      end
      if (beat_valid && frame_start)
        frame_chain_q <= chain;
      if (malformed_now)
        malformed_q <= 1'b1;
      frames_q <= frames_final;
    end
  end

  // configuration copies
  always_ff @(posedge clk) begin
    if (reset) begin
      gap_rank <= 5'd0;
      gap_offset <= 16'd0;
      gap_frames <= 2'd0;
      gap_alert_level <= 6'd0;
    end else if (accept) begin
      gap_rank <= rank_setting;
      gap_offset <= offset_setting;
      gap_frames <= frames_setting;
      gap_alert_level <= alert_level_setting;
    end
  end

endmodule
