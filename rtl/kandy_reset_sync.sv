// Reset synchronizer with retimed assertion and release
//
// The first two flops are the only ones in the design with an asynchronous reset. Their output is
// passed through two plain flops, so that assertion reaches every synchronous reset on the same
// edge and release comes four edges after reset_n_in rises.
module kandy_reset_sync (
  input  logic clk,
  input  logic reset_n_in,
  output logic reset_out
);

  logic [1:0] sync_q;
  logic [1:0] retime_q;

  always_ff @(posedge clk or negedge reset_n_in)
    if (!reset_n_in)
      sync_q <= 2'b00;
    else
      sync_q <= {sync_q[0], 1'b1};

  always_ff @(posedge clk)
    retime_q <= {retime_q[0], ~sync_q[1]};

  assign reset_out = retime_q[1];

endmodule
