// ALERT_BIN patch logic, mapped by yosys and inserted into release 1.0's routed block
// by flow/eco_alert_bin.tcl. Flops of release 1.0 and the new flops drive only QN, so
// every register input here is its QN net.
module kandy_eco_alert_bin (
  // tracker
  input  logic [3:0]  product_alert_n,
  input  logic [1:0]  result_lane_n,
  input  logic [6:0]  result_address_n,
  input  logic [15:0] result_count_n,
  input  logic        alert_set_n,
  output logic [1:0]  first_lane,

  // report
  input  logic        reset,
  input  logic        radar_alert_n,
  input  logic        alert_clear_n,
  input  logic [12:0] alert_bin_n,
  output logic [12:0] alert_bin_next,

  // register read
  input  logic [9:0]  access_word_n,
  input  logic        access_write_n,
  input  logic        response_hold,
  input  logic [15:0] read_data_next_old,
  input  logic        error_next_old,
  output logic [15:0] read_data_next,
  output logic        error_next
);

  // lowest alerting lane
  logic [3:0] lane_alert;

  assign lane_alert = ~product_alert_n;
  assign first_lane = lane_alert[0] ? 2'd0 : lane_alert[1] ? 2'd1 : lane_alert[2] ? 2'd2 : 2'd3;

  // capture beside radar_alert
  logic [1:0]  lane;
  logic [15:0] counts;
  logic [12:0] candidate;
  logic        capture;
  logic        clear;

  assign lane = ~result_lane_n;
  assign counts = ~result_count_n;
  assign candidate = {counts[4*lane +: 4], ~result_address_n, lane};
  assign clear = ~alert_clear_n;
  assign capture = ~alert_set_n & (radar_alert_n | clear);
  assign alert_bin_next = reset ? 13'd0 : capture ? candidate : clear ? 13'd0 : ~alert_bin_n;

  // read data
  // In release 1.0 word 0x00B reads 0 with an error, and ID bits 9:8 read version 1.
  // response_hold is high in every cycle without an access, when the response flops
  // take their own value back.
  logic        read;
  logic        is_id;
  logic        is_alert_bin;
  logic [15:0] field;

  assign read = ~response_hold & access_write_n;
  assign is_id = &access_word_n;
  assign is_alert_bin = ~access_word_n == 10'h00B;
  assign field = {~radar_alert_n, 2'd0, ~alert_bin_n};

  always_comb begin
    read_data_next = read_data_next_old | ({16{read & is_alert_bin}} & field);
    read_data_next[8] = (read_data_next_old[8] & ~(read & is_id)) | (read & is_alert_bin & field[8]);
    read_data_next[9] = read_data_next_old[9] | (read & (is_id | (is_alert_bin & field[9])));
  end

  assign error_next = error_next_old & ~(~response_hold & is_alert_bin);

endmodule
