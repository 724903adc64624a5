// Bin power I*I + Q*Q over two stages, with the 16-bit log code taken from the power register.
module kandy_power (
  input  logic         clk,
  input  logic         reset,
  input  logic         beat_valid,
  input  logic [6:0]   beat_number,
  input  logic [127:0] beat_data,
  output logic         bin_valid,
  output logic [6:0]   bin_beat,
  output logic [63:0]  bin_code,
  output logic [95:0]  bin_power
);

  // Leading-one position in bits 15:10, the next ten bits below it in bits 9:0. Powers of
  // 0 and 1 both code as 0.
  function automatic logic [15:0] log_code(input logic [31:0] value);
    logic [31:0] above;
    logic [31:0] leading;
    logic [41:0] padded;
    logic [4:0]  position;
    logic [9:0]  mantissa;
    above[31] = 1'b0;
    for (int index = 30; index >= 0; index = index - 1)
      above[index] = above[index+1] | value[index+1];
    leading = value & ~above;
    padded = {value, 10'd0};
    position = '0;
    mantissa = '0;
    for (int index = 0; index < 32; index = index + 1) begin
      position = position | ({5{leading[index]}} & 5'(index));
      mantissa = mantissa | ({10{leading[index]}} & padded[index +: 10]);
    end
    log_code = {1'b0, position, mantissa};
  endfunction

  // beat control
  logic       valid1_q;
  logic       valid2_q;
  logic [6:0] beat1_q;
  logic [6:0] beat2_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      valid1_q <= 1'b0;
      valid2_q <= 1'b0;
    end else begin
      valid1_q <= beat_valid;
      valid2_q <= valid1_q;
    end
    beat1_q <= beat_number;
    beat2_q <= beat1_q;
  end

  assign bin_valid = valid2_q;
  assign bin_beat = beat2_q;

  // Each component is split into a signed upper byte u and an unsigned lower byte l, so its
  // square is (u*u << 16) + (u*l << 9) + l*l and the first stage needs only 8-bit products.
  // The two outer products do not overlap and are simply placed side by side.
  for (genvar lane = 0; lane < 4; lane = lane + 1) begin : gen_lane
    logic signed [7:0]  upper_i;
    logic signed [8:0]  lower_i;
    logic signed [7:0]  upper_q;
    logic signed [8:0]  lower_q;
    logic signed [14:0] upper_square_i;
    logic signed [14:0] upper_square_q;
    logic [15:0]        lower_square_i;
    logic [15:0]        lower_square_q;
    logic signed [16:0] mixed;
    logic [30:0]        square_i_q;
    logic [30:0]        square_q_q;
    logic [16:0]        mixed_q;
    logic [31:0]        power_q;

    assign upper_i = beat_data[32*lane+24 +: 8];
    assign lower_i = {1'b0, beat_data[32*lane+16 +: 8]};
    assign upper_q = beat_data[32*lane+8 +: 8];
    assign lower_q = {1'b0, beat_data[32*lane +: 8]};
    assign upper_square_i = upper_i * upper_i;
    assign upper_square_q = upper_q * upper_q;
    assign lower_square_i = beat_data[32*lane+16 +: 8] * beat_data[32*lane+16 +: 8];
    assign lower_square_q = beat_data[32*lane +: 8] * beat_data[32*lane +: 8];
    assign mixed = upper_i * lower_i + upper_q * lower_q;

    always_ff @(posedge clk) begin
      square_i_q <= {upper_square_i, lower_square_i};
      square_q_q <= {upper_square_q, lower_square_q};
      mixed_q <= mixed;
    end

    // sum of the three partial results
    always_ff @(posedge clk) begin
      power_q <= {1'b0, square_i_q} + {1'b0, square_q_q} + {{6{mixed_q[16]}}, mixed_q, 9'd0};
    end

    assign bin_code[16*lane +: 16] = log_code(power_q);
    assign bin_power[24*lane +: 24] = power_q[31:8];
  end

endmodule
