// APB completer on pclk for the register file on clk
//
// The first access-phase edge of a transfer captures it and raises request, which the register
// file answers with a four-phase acknowledge. Once the acknowledge has crossed back we register
// the response, raise pready for one cycle and drop request, and the next request waits until the
// acknowledge is seen low. While the core is in reset a transfer completes at once with pslverr,
// and a request that is out when the core enters reset is abandoned the same way.
module kandy_apb_bridge (
  input  logic        pclk,
  input  logic        reset,
  input  logic        core_in_reset,

  input  logic [11:0] paddr,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  output logic        request,
  output logic [11:0] request_address,
  output logic        request_write,
  output logic [31:0] request_write_data,
  input  logic        acknowledge_sync,
  input  logic [31:0] response_read_data,
  input  logic        response_error
);

  logic        access;
  logic        start;
  logic        acknowledged;
  logic        refused;
  logic        finish;
  logic [31:0] read_data_q;
  logic        error_q;

  assign access = psel & penable & ~pready & ~request;
  assign start = access & ~core_in_reset & ~acknowledge_sync;
  assign acknowledged = request & acknowledge_sync & ~core_in_reset;
  assign refused = core_in_reset & (access | request);
  assign finish = acknowledged | refused;

  // Request and ready
  always_ff @(posedge pclk)
    if (reset) begin
      request <= 1'b0;
      pready <= 1'b0;
    end else begin
      request <= start | (request & ~finish);
      pready <= finish;
    end

  always_ff @(posedge pclk)
    if (start) begin
      request_address <= paddr;
      request_write <= pwrite;
      request_write_data <= pwdata;
    end

  // Response
  // The response crosses from clk and is stable while acknowledge_sync is high.
  always_ff @(posedge pclk)
    if (finish) begin
      read_data_q <= acknowledged ? response_read_data : 32'd0;
      error_q <= ~acknowledged | response_error;
    end

  assign prdata = pready ? read_data_q : 32'd0;
  assign pslverr = pready & error_q;

endmodule
