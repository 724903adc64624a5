// Register file on clk, reached from the APB bridge by a four-phase request and acknowledge
//
// We capture the bridge's address and data on the first cycle that the synchronised request is
// seen, perform the access on the next edge and raise acknowledge with the response. A write to
// GAIN or PROCESS_NOISE waits in the captured state while a tracker pass runs, and is discarded if
// the request falls first (the APB side was reset). Acknowledge falls once the request has fallen.
module kandy_regs #(
  parameter int REF_BINS = 16
) (
  input  logic             clk,
  input  logic             reset,

  input  logic             request_sync,
  input  logic [11:0]      request_address,
  input  logic             request_write,
  input  logic [31:0]      request_write_data,
  output logic             acknowledge,
  output logic [31:0]      response_read_data,
  output logic             response_error,

  input  logic             pass_busy,
  input  logic             gap_dropped,
  input  logic             gap_end,
  input  logic             gap_good,
  input  logic             report_dropped,
  input  logic             report_stored,
  input  logic             init_done,
  input  logic             radar_alert,

  output logic [4:0]       rank_setting,
  output logic [15:0]      offset_setting,
  output logic [1:0]       frames_setting,
  output logic [5:0]       alert_level_setting,
  output logic [11:0]      process_noise,
  output logic [32*11-1:0] gain_table,
  output logic             alert_clear
);

  // Word addresses
  localparam logic [9:0] WORD_ID              = 10'h000;
  localparam logic [9:0] WORD_RANK            = 10'h001;
  localparam logic [9:0] WORD_OFFSET          = 10'h002;
  localparam logic [9:0] WORD_FRAMES          = 10'h003;
  localparam logic [9:0] WORD_ALERT_LEVEL     = 10'h004;
  localparam logic [9:0] WORD_PROCESS_NOISE   = 10'h005;
  localparam logic [9:0] WORD_STATUS          = 10'h006;
  localparam logic [9:0] WORD_DROPPED_GAPS    = 10'h007;
  localparam logic [9:0] WORD_FLAGGED_GAPS    = 10'h008;
  localparam logic [9:0] WORD_DROPPED_REPORTS = 10'h009;
  localparam logic [9:0] WORD_REPORTS         = 10'h00A;
  localparam logic [4:0] WORD_GAIN_BLOCK      = 5'b00010;   // GAIN[i] at words 0x40 + i

  localparam logic [31:0] ID_VALUE   = {16'h4B53, 8'h01, 8'(REF_BINS)};
  localparam logic [4:0]  RANK_MAX   = 5'(REF_BINS - 1);
  localparam logic [4:0]  RANK_RESET = 5'(3 * REF_BINS / 4);
  localparam logic [10:0] GAIN_MAX   = 11'd1024;

  logic        pending;
  logic [9:0]  access_word;
  logic        access_write;
  logic [15:0] access_data;

  logic        capture;
  logic        is_gain;
  logic        is_held;
  logic        is_mapped;
  logic        perform;
  logic        write;
  logic [4:0]  gain_index;
  logic [10:0] gain_value;
  logic [4:0]  rank_value;
  logic [31:0] read_value;

  logic [31:0][10:0] gain;
  logic [3:0][15:0]  counter;
  logic [1:0]        counter_index;
  logic [3:0]        counter_event;
  logic [3:1]        status_sticky;

  // Handshake
  assign capture = request_sync & ~pending & ~acknowledge;
  assign perform = request_sync & pending & ~(access_write & is_held & pass_busy);
  assign write = perform & access_write;

  always_ff @(posedge clk)
    if (reset) begin
      pending <= 1'b0;
      acknowledge <= 1'b0;
    end else if (!request_sync) begin
      pending <= 1'b0;
      acknowledge <= 1'b0;
    end else if (capture) begin
      pending <= 1'b1;
    end else if (perform) begin
      pending <= 1'b0;
      acknowledge <= 1'b1;
    end

  // The request fields cross from pclk and are stable while the request is high.
  always_ff @(posedge clk)
    if (capture) begin
      access_word <= request_address[11:2];
      access_write <= request_write;
      access_data <= request_write_data[15:0];
    end

  // Decode
  assign is_gain = access_word[9:5] == WORD_GAIN_BLOCK;
  assign gain_index = access_word[4:0];
  assign is_held = is_gain | (access_word == WORD_PROCESS_NOISE);
  assign is_mapped = is_gain | (access_word <= WORD_REPORTS);

  // Write values, saturated
  assign rank_value = access_data[4:0] > RANK_MAX ? RANK_MAX : access_data[4:0];
  assign gain_value = access_data[10:0] > GAIN_MAX ? GAIN_MAX : access_data[10:0];

  // Settings
  always_ff @(posedge clk)
    if (reset) begin
      rank_setting <= RANK_RESET;
      offset_setting <= 16'h0C00;
      frames_setting <= 2'd0;
      alert_level_setting <= 6'd8;
      process_noise <= 12'h010;
    end else if (write) begin
      if (access_word == WORD_RANK)
        rank_setting <= rank_value;
      if (access_word == WORD_OFFSET)
        offset_setting <= access_data[15:0];
      if (access_word == WORD_FRAMES)
        frames_setting <= access_data[1:0];
      if (access_word == WORD_ALERT_LEVEL)
        alert_level_setting <= access_data[5:0];
      if (access_word == WORD_PROCESS_NOISE)
        process_noise <= access_data[11:0];
    end

  // Gain table
  for (genvar i = 0; i < 32; i++) begin : g_gain
    always_ff @(posedge clk)
      if (reset)
        gain[i] <= 11'(32 * i + 16);
      else if (write && is_gain && gain_index == i)
        gain[i] <= gain_value;
  end

  assign gain_table = gain;

  // Status and alert clear
  // An event in the cycle of a clearing write is kept, as the alert's set wins over its clear.
  always_ff @(posedge clk)
    if (reset)
      status_sticky <= 3'b000;
    else if (write && access_word == WORD_STATUS)
      status_sticky <= (status_sticky & ~access_data[3:1]) | counter_event[2:0];
    else
      status_sticky <= status_sticky | counter_event[2:0];

  always_ff @(posedge clk)
    if (reset)
      alert_clear <= 1'b0;
    else
      alert_clear <= write && access_word == WORD_STATUS && access_data[0];

  // Event counters
  // A write clears the counter and an event in the same cycle then counts as 1.
  assign counter_event = {report_stored, report_dropped, gap_end & ~gap_good, gap_dropped};

  for (genvar k = 0; k < 4; k++) begin : g_counter
    always_ff @(posedge clk)
      if (reset)
        counter[k] <= 16'd0;
      else if (write && access_word == WORD_DROPPED_GAPS + k)
        counter[k] <= {15'd0, counter_event[k]};
      else if (counter_event[k] && counter[k] != 16'hFFFF)
        counter[k] <= counter[k] + 16'd1;
  end

  // Read data
  assign counter_index = 2'(access_word - WORD_DROPPED_GAPS);

  always_comb begin
    read_value = 32'd0;
    case (access_word)
      WORD_ID:              read_value = ID_VALUE;
      WORD_RANK:            read_value[4:0] = rank_setting;
      WORD_OFFSET:          read_value[15:0] = offset_setting;
      WORD_FRAMES:          read_value[1:0] = frames_setting;
      WORD_ALERT_LEVEL:     read_value[5:0] = alert_level_setting;
      WORD_PROCESS_NOISE:   read_value[11:0] = process_noise;
      WORD_STATUS:          read_value[8:0] = {init_done, 4'd0, status_sticky, radar_alert};
      WORD_DROPPED_GAPS,
      WORD_FLAGGED_GAPS,
      WORD_DROPPED_REPORTS,
      WORD_REPORTS:         read_value[15:0] = counter[counter_index];
      default:
        if (is_gain)
          read_value[10:0] = gain[gain_index];
    endcase
  end

  // Response, held while acknowledge is high
  always_ff @(posedge clk)
    if (perform) begin
      response_read_data <= access_write ? 32'd0 : read_value;
      response_error <= ~is_mapped;
    end

endmodule
