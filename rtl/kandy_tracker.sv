// The pass at gap end, four lanes wide, one bank address a cycle. Each lane takes the log
// code of the bin's average, runs the Kalman update of estimate and variance, and writes
// the whole word back with a zero sum and count, six edges after its read. A flagged gap
// runs the same pipeline with average, gain and process noise forced to zero, so the old
// estimate and variance go back unchanged and no report word or alert is sent.

module kandy_tracker (
  input  logic              clk,
  input  logic              reset,
  input  logic              scan_en,

  input  logic              pass_read_valid,
  input  logic [6:0]        pass_read_address,
  input  logic              pass_good,
  input  logic [1:0]        pass_frames,
  input  logic [5:0]        pass_alert_level,

  input  logic [11:0]       process_noise,
  input  logic [32*11-1:0]  gain_table,

  input  logic [4*64-1:0]   read_data,
  output logic              write_enable,
  output logic [6:0]        write_address,
  output logic [4*64-1:0]   write_data,

  output logic              report_write_enable,
  output logic [6:0]        report_write_address,
  output logic [63:0]       report_write_data,
  output logic              report_last_written,
  output logic              alert_set
);

  // leading one of a 24-bit average, in groups of four bits
  function automatic logic [4:0] leading_one(input logic [23:0] value);
    logic [5:0] group_any;
    logic [2:0] group;
    logic [3:0] nibble;
    logic [1:0] offset;
    for (int k = 0; k < 6; k++)
      group_any[k] = |value[4*k +: 4];
    group = 3'd0;
    for (int k = 1; k < 6; k++)
      if (group_any[k])
        group = 3'(k);
    nibble = value[4*group +: 4];
    offset = 2'd0;
    for (int i = 1; i < 4; i++)
      if (nibble[i])
        offset = 2'(i);
    leading_one = {group, offset};
  endfunction

  // gain table lookup as an AND-OR tree
  function automatic logic [10:0] gain_entry(input logic [32*11-1:0] entries, input logic [4:0] index);
    logic [10:0] entry;
    entry = 11'd0;
    for (int i = 0; i < 32; i++)
      entry = entry | (entries[11*i +: 11] & {11{index == 5'(i)}});
    gain_entry = entry;
  endfunction

  // clock gate
  logic gated_clk;
  logic clock_enable;
  logic read_valid;
  logic load_valid;
  logic code_valid;
  logic error_valid;
  logic product_valid;
  logic result_valid;

  assign clock_enable = reset || pass_read_valid || read_valid || load_valid || code_valid || error_valid || product_valid || result_valid;

  kandy_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (clock_enable),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // valid and address pipeline, from the edge that samples the bank read
  logic [6:0] read_address;
  logic [6:0] load_address;
  logic [6:0] code_address;
  logic [6:0] error_address;
  logic [6:0] product_address;
  logic [6:0] result_address;
  logic       result_alert;
  logic [3:0] lane_alert;

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      read_valid <= 1'b0;
      load_valid <= 1'b0;
      code_valid <= 1'b0;
      error_valid <= 1'b0;
      product_valid <= 1'b0;
      result_valid <= 1'b0;
      result_alert <= 1'b0;
    end else begin
      read_valid <= pass_read_valid;
      load_valid <= read_valid;
      code_valid <= load_valid;
      error_valid <= code_valid;
      product_valid <= error_valid;
      result_valid <= product_valid;
      result_alert <= product_valid && pass_good && (pass_alert_level != 6'd0) && (|lane_alert);
    end
  end

  always_ff @(posedge gated_clk) begin
    read_address <= pass_read_address;
    load_address <= read_address;
    code_address <= load_address;
    error_address <= code_address;
    product_address <= error_address;
    result_address <= product_address;
  end

  // A flagged gap zeroes the noise as well as the gain, so P passes through unchanged.
  logic [11:0] noise;

  assign noise = pass_good ? process_noise : 12'd0;

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane

    // bank word
    logic [29:0] sum;
    logic [5:0]  count;
    logic [15:0] estimate;
    logic [11:0] variance;

    assign sum = read_data[64*lane +: 30];
    assign count = read_data[64*lane+30 +: 6];
    assign estimate = read_data[64*lane+36 +: 16];
    assign variance = read_data[64*lane+52 +: 12];

    // average, leading one and gain
    logic [23:0] average;
    logic [10:0] gain;

    assign average = pass_good ? 24'(sum >> (5'd2 + 5'(pass_frames))) : 24'd0;
    assign gain = pass_good ? gain_entry(gain_table, variance[11:7]) : 11'd0;

    logic [23:0] load_average;
    logic [4:0]  load_position;
    logic [10:0] load_gain;
    logic [15:0] load_estimate;
    logic [11:0] load_variance;
    logic [5:0]  load_count;

    always_ff @(posedge gated_clk) begin
      load_average <= average;
      load_position <= leading_one(average);
      load_gain <= gain;
      load_estimate <= estimate;
      load_variance <= variance;
      load_count <= count;
    end

    // log code and variance products
    logic [9:0] mantissa;

    assign mantissa = 10'((load_average << (5'd23 - load_position)) >> 13);

    logic [15:0] code_value;
    logic [10:0] code_gain;
    logic [15:0] code_estimate;
    logic [11:0] code_variance;
    logic [17:0] code_variance_low;
    logic [16:0] code_variance_high;
    logic [3:0]  code_count;
    logic        code_alert;

    always_ff @(posedge gated_clk) begin
      code_value <= {1'b0, load_position, mantissa};
      code_gain <= load_gain;
      code_estimate <= load_estimate;
      code_variance <= load_variance;
      code_variance_low <= load_gain[5:0] * load_variance;
      code_variance_high <= load_gain[10:6] * load_variance;
      code_count <= (load_count > 6'd15) ? 4'd15 : load_count[3:0];
      code_alert <= (load_count >= pass_alert_level);
    end

    // error and scaled variance
    logic [16:0] error;
    logic [22:0] variance_rounded;

    assign error = {1'b0, code_value} - {1'b0, code_estimate};
    assign variance_rounded = {1'b0, code_variance, 10'h200} - {code_variance_high, 6'd0} - 23'(code_variance_low);

    logic [16:0] error_value;
    logic [10:0] error_gain;
    logic [15:0] error_estimate;
    logic [11:0] error_variance;
    logic [3:0]  error_count;
    logic        error_alert;

    always_ff @(posedge gated_clk) begin
      error_value <= error;
      error_gain <= code_gain;
      error_estimate <= code_estimate;
      error_variance <= 12'(variance_rounded >> 10);
      error_count <= code_count;
      error_alert <= code_alert;
    end

    // estimate products
    // The error's sign bit weighs -2^16, so K*e = K*e[15:0] - K*e[16]*2^16. The two
    // partial products stay unsigned and the sign term is taken off the base here.
    logic [21:0] estimate_low;
    logic [20:0] estimate_high;
    logic [25:0] estimate_base;

    assign estimate_low = error_gain[5:0] * error_value[15:0];
    assign estimate_high = error_gain[10:6] * error_value[15:0];
    assign estimate_base = {error_estimate, 10'h200} - {(error_value[16] ? error_gain[9:0] : 10'd0), 16'd0};

    logic [21:0] product_estimate_low;
    logic [20:0] product_estimate_high;
    logic [25:0] product_estimate_base;
    logic [11:0] product_variance;
    logic [3:0]  product_count;
    logic        product_alert;

    always_ff @(posedge gated_clk) begin
      product_estimate_low <= estimate_low;
      product_estimate_high <= estimate_high;
      product_estimate_base <= estimate_base;
      product_variance <= error_variance;
      product_count <= error_count;
      product_alert <= error_alert;
    end

    assign lane_alert[lane] = product_alert;

    // new estimate and variance
    // With K at most 1024 the update lands between x and z, so x' needs no saturation
    // and the sum is exact modulo 2^26. The 512 in the base rounds half up.
    logic [25:0] estimate_sum;
    logic [12:0] variance_sum;

    assign estimate_sum = product_estimate_base + 26'({product_estimate_high, 6'd0}) + 26'(product_estimate_low);
    assign variance_sum = {1'b0, product_variance} + {1'b0, noise};

    logic [15:0] result_estimate;
    logic [11:0] result_variance;
    logic [3:0]  result_count;

    always_ff @(posedge gated_clk) begin
      result_estimate <= 16'(estimate_sum >> 10);
      result_variance <= variance_sum[12] ? 12'hFFF : variance_sum[11:0];
      result_count <= product_count;
    end

    // bank and report words
    assign write_data[64*lane +: 64] = {result_variance, result_estimate, 36'd0};
    assign report_write_data[16*lane +: 16] = {result_estimate[15:4], result_count};

  end

  assign write_enable = result_valid;
  assign write_address = result_address;
  assign report_write_enable = result_valid && pass_good;
  assign report_write_address = result_address;
  assign report_last_written = report_write_enable && (result_address == 7'd127);
  assign alert_set = result_alert;

endmodule
