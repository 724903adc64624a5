// Read-modify-write of the per-bin sums and hit counts, one group a cycle. A group
// record is registered, its word is read from all four banks at the group's address,
// the power and the hit are added, and the new sum and count go back under a mask
// that leaves the estimate and the variance alone.

module kandy_accumulator (
  input  logic              clk,
  input  logic              reset,

  input  logic              group_valid,
  input  logic [6:0]        group_address,
  input  logic [4*24-1:0]   group_add,
  input  logic [3:0]        group_hit,

  output logic              busy,
  output logic              read_enable,
  output logic [6:0]        read_address,
  input  logic [4*36-1:0]   read_data,
  output logic              write_enable,
  output logic [6:0]        write_address,
  output logic [4*36-1:0]   write_data
);

  // request stage
  logic              request_valid;
  logic [6:0]        request_address;
  logic [4*24-1:0]   request_add;
  logic [3:0]        request_hit;

  always_ff @(posedge clk) begin
    if (reset)
      request_valid <= 1'b0;
    else
      request_valid <= group_valid;
  end

  always_ff @(posedge clk) begin
    request_address <= group_address;
    request_add <= group_add;
    request_hit <= group_hit;
  end

  // bank read
  assign read_enable = request_valid;
  assign read_address = request_address;

  // data stage
  logic              data_valid;
  logic [6:0]        data_address;
  logic [4*24-1:0]   data_add;
  logic [3:0]        data_hit;

  always_ff @(posedge clk) begin
    if (reset)
      data_valid <= 1'b0;
    else
      data_valid <= request_valid;
  end

  always_ff @(posedge clk) begin
    data_address <= request_address;
    data_add <= request_add;
    data_hit <= request_hit;
  end

  // add and write stage
  logic [4*36-1:0] sum_and_count;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      sum_and_count[36*lane +: 30] = read_data[36*lane +: 30] + 30'(data_add[24*lane +: 24]);
      sum_and_count[36*lane+30 +: 6] = read_data[36*lane+30 +: 6] + 6'(data_hit[lane]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset)
      write_enable <= 1'b0;
    else
      write_enable <= data_valid;
  end

  always_ff @(posedge clk) begin
    write_address <= data_address;
    write_data <= sum_and_count;
  end

  // The pass may start once nothing is left that would write after its first read.
  assign busy = group_valid || request_valid || data_valid;

  // An address comes back only once a frame, so a word is never read while its previous
  // update is still in flight and needs no forwarding.
  always @(posedge clk) begin
    if (!reset && request_valid) begin
      assert (!(data_valid && data_address == request_address));
      assert (!(write_enable && write_address == request_address));
    end
  end

endmodule
