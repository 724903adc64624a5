// Pulse censor: hit test in the log domain and the value that each bin adds to its sum.
module kandy_censor (
  input  logic        clk,
  input  logic        reset,
  input  logic [15:0] gap_offset,
  input  logic        noise_valid,
  input  logic [6:0]  noise_group,
  input  logic [63:0] noise_code,
  input  logic [63:0] cell_code,
  input  logic [95:0] cell_power,
  output logic        group_valid,
  output logic [6:0]  group_address,
  output logic [95:0] group_add,
  output logic [3:0]  group_hit
);

  logic [95:0] add_d;
  logic [3:0]  hit_d;

  for (genvar lane = 0; lane < 4; lane = lane + 1) begin : gen_lane
    logic [15:0] noise;
    logic [23:0] linear;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [17:0] margin;
    /* verilator lint_on UNUSEDSIGNAL */

    // The margin is code - noise - offset - 1, which is negative unless the bin is a hit. It
    // needs no saturation, since noise + offset above 0xFFFF leaves it negative for any code,
    // and it avoids an adder in front of the compare.
    assign noise = noise_code[16*lane +: 16];
    assign margin = {2'b0, cell_code[16*lane +: 16]} + ~{2'b0, noise} + ~{2'b0, gap_offset} + 18'd1;
    assign hit_d[lane] = ~margin[17];

    // upper 24 bits of the noise code's linear value, (1024 + m) * 2^(p - 10)
    assign linear = {1'b1, noise[9:0], 13'd0} >> (6'd31 - noise[15:10]);
    assign add_d[24*lane +: 24] = hit_d[lane] ? linear : cell_power[24*lane +: 24];
  end

  always_ff @(posedge clk) begin
    if (reset)
      group_valid <= 1'b0;
    else
      group_valid <= noise_valid;
    group_address <= noise_group;
    group_add <= add_d;
    group_hit <= hit_d;
  end

endmodule
