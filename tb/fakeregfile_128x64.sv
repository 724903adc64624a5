// Behavioural model of the kit's 128x64 two-port register file

module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  import kandy_sram_monitor_pkg::*;

  logic [63:0] memory [128];
  int instance_id;
  real read_time = -1.0;
  int read_address = -1;
  real written_time = -1.0;
  int written_address = -1;

  // Power-up contents are random because the macro is never reset
  initial begin
    instance_id = register_instance($sformatf("%m"));
    for (int i = 0; i < 128; i++) memory[i] = {$urandom, $urandom};
  end

  always @(posedge rclk) begin
    if (ren_in !== 1'b0) count_enabled_edge();
    if (ren_in === 1'b1 && !$isunknown(raddr_in)) begin
      rdata_out <= memory[raddr_in];
      read_time = $realtime;
      read_address = int'(raddr_in);
      if (written_time == $realtime && written_address == read_address)
        flag_collision($realtime, instance_id, read_address);
    end else if (ren_in !== 1'b0) begin
      rdata_out <= 'x;
    end
  end

  always @(posedge wclk) begin
    if (wen_in !== 1'b0) count_enabled_edge();
    if ($isunknown(wen_in) || (wen_in === 1'b1 && $isunknown(waddr_in))) begin
      flag_unknown($realtime, instance_id);
      for (int i = 0; i < 128; i++) memory[i] <= 'x;
    end else if (wen_in === 1'b1) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
      record_write($realtime, instance_id, int'(waddr_in), wdata_in, wmask_in);
      written_time = $realtime;
      written_address = int'(waddr_in);
      if (read_time == $realtime && read_address == written_address)
        flag_collision($realtime, instance_id, written_address);
    end
  end

endmodule
