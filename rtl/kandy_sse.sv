// Kandy-SSE spectrum-sensing engine, top level
module kandy_sse #(
  parameter int REF_BINS = 12
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,

  input  logic         s_axis_tvalid,
  input  logic [127:0] s_axis_tdata,
  input  logic [4:0]   s_axis_tuser,

  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic [63:0]  m_axis_tdata,
  output logic         m_axis_tlast,

  output logic         radar_alert,

  input  logic [11:0]  paddr,
  input  logic         psel,
  input  logic         penable,
  input  logic         pwrite,
  input  logic [31:0]  pwdata,
  output logic [31:0]  prdata,
  output logic         pready,
  output logic         pslverr,

  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // Scan insertion connects the chains, so the RTL leaves scan_in open.
  assign scan_out = 16'd0;

  // resets
  logic reset;
  logic apb_reset;
  logic core_in_reset;

  kandy_reset_sync u_core_reset (
    .clk        (clk),
    .reset_n_in (rst_n),
    .reset_out  (reset)
  );

  kandy_reset_sync u_apb_reset (
    .clk        (pclk),
    .reset_n_in (presetn),
    .reset_out  (apb_reset)
  );

  kandy_reset_sync u_core_reset_apb (
    .clk        (pclk),
    .reset_n_in (rst_n),
    .reset_out  (core_in_reset)
  );

  // register settings
  logic [4:0]        rank_setting;
  logic [15:0]       offset_setting;
  logic [1:0]        frames_setting;
  logic [5:0]        alert_level_setting;
  logic [11:0]       process_noise;
  logic [32*11-1:0]  gain_table;
  logic              alert_clear;

  // gap events
  logic        init_done;
  logic [4:0]  gap_rank;
  logic [15:0] gap_offset;
  logic [1:0]  gap_frames;
  logic [5:0]  gap_alert_level;
  logic        gap_end;
  logic        gap_good;
  logic        gap_dropped;

  // stream input
  logic         beat_valid;
  logic [6:0]   beat_number;
  logic [127:0] beat_data;

  kandy_stream_in u_stream_in (
    .clk                 (clk),
    .reset               (reset),
    .s_axis_tvalid       (s_axis_tvalid),
    .s_axis_tdata        (s_axis_tdata),
    .s_axis_tuser        (s_axis_tuser),
    .init_done           (init_done),
    .rank_setting        (rank_setting),
    .offset_setting      (offset_setting),
    .frames_setting      (frames_setting),
    .alert_level_setting (alert_level_setting),
    .gap_rank            (gap_rank),
    .gap_offset          (gap_offset),
    .gap_frames          (gap_frames),
    .gap_alert_level     (gap_alert_level),
    .gap_end             (gap_end),
    .gap_good            (gap_good),
    .gap_dropped         (gap_dropped),
    .beat_valid          (beat_valid),
    .beat_number         (beat_number),
    .beat_data           (beat_data)
  );

  // power and log codes
  logic        bin_valid;
  logic [6:0]  bin_beat;
  logic [63:0] bin_code;
  logic [95:0] bin_power;

  kandy_power u_power (
    .clk         (clk),
    .reset       (reset),
    .beat_valid  (beat_valid),
    .beat_number (beat_number),
    .beat_data   (beat_data),
    .bin_valid   (bin_valid),
    .bin_beat    (bin_beat),
    .bin_code    (bin_code),
    .bin_power   (bin_power)
  );

  // noise estimate
  logic        noise_valid;
  logic [6:0]  noise_group;
  logic [63:0] noise_code;
  logic [63:0] cell_code;
  logic [95:0] cell_power;

  kandy_os_estimator #(
    .REF_BINS (REF_BINS)
  ) u_estimator (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .gap_rank    (gap_rank),
    .bin_valid   (bin_valid),
    .bin_beat    (bin_beat),
    .bin_code    (bin_code),
    .bin_power   (bin_power),
    .noise_valid (noise_valid),
    .noise_group (noise_group),
    .noise_code  (noise_code),
    .cell_code   (cell_code),
    .cell_power  (cell_power)
  );

  // censor
  logic        group_valid;
  logic [6:0]  group_address;
  logic [95:0] group_add;
  logic [3:0]  group_hit;

  kandy_censor u_censor (
    .clk           (clk),
    .reset         (reset),
    .gap_offset    (gap_offset),
    .noise_valid   (noise_valid),
    .noise_group   (noise_group),
    .noise_code    (noise_code),
    .cell_code     (cell_code),
    .cell_power    (cell_power),
    .group_valid   (group_valid),
    .group_address (group_address),
    .group_add     (group_add),
    .group_hit     (group_hit)
  );

  // bank ports
  logic            bank_read_enable;
  logic [6:0]      bank_read_address;
  logic [4*64-1:0] bank_read_data;
  logic            bank_write_enable;
  logic [6:0]      bank_write_address;
  logic [4*64-1:0] bank_write_data;
  logic [63:0]     bank_write_mask;

  // accumulator
  logic            accumulator_busy;
  logic            accumulator_read_enable;
  logic [6:0]      accumulator_read_address;
  logic [4*36-1:0] accumulator_read_data;
  logic            accumulator_write_enable;
  logic [6:0]      accumulator_write_address;
  logic [4*36-1:0] accumulator_write_data;

  for (genvar bank = 0; bank < 4; bank++) begin : g_sum_field
    assign accumulator_read_data[36*bank +: 36] = bank_read_data[64*bank +: 36];
  end

  kandy_accumulator u_accumulator (
    .clk           (clk),
    .reset         (reset),
    .group_valid   (group_valid),
    .group_address (group_address),
    .group_add     (group_add),
    .group_hit     (group_hit),
    .busy          (accumulator_busy),
    .read_enable   (accumulator_read_enable),
    .read_address  (accumulator_read_address),
    .read_data     (accumulator_read_data),
    .write_enable  (accumulator_write_enable),
    .write_address (accumulator_write_address),
    .write_data    (accumulator_write_data)
  );

  // gap scheduler
  logic            pass_read_valid;
  logic [6:0]      pass_read_address;
  logic            pass_good;
  logic [1:0]      pass_frames;
  logic [5:0]      pass_alert_level;
  logic            pass_start;
  logic            pass_busy;
  logic            tracker_write_enable;
  logic [6:0]      tracker_write_address;
  logic [4*64-1:0] tracker_write_data;

  kandy_gap_scheduler u_scheduler (
    .clk                       (clk),
    .reset                     (reset),
    .gap_end                   (gap_end),
    .gap_good                  (gap_good),
    .gap_frames                (gap_frames),
    .gap_alert_level           (gap_alert_level),
    .init_done                 (init_done),
    .accumulator_busy          (accumulator_busy),
    .accumulator_read_enable   (accumulator_read_enable),
    .accumulator_read_address  (accumulator_read_address),
    .accumulator_write_enable  (accumulator_write_enable),
    .accumulator_write_address (accumulator_write_address),
    .accumulator_write_data    (accumulator_write_data),
    .pass_read_valid           (pass_read_valid),
    .pass_read_address         (pass_read_address),
    .pass_good                 (pass_good),
    .pass_frames               (pass_frames),
    .pass_alert_level          (pass_alert_level),
    .tracker_write_enable      (tracker_write_enable),
    .tracker_write_address     (tracker_write_address),
    .tracker_write_data        (tracker_write_data),
    .pass_start                (pass_start),
    .pass_busy                 (pass_busy),
    .bank_read_enable          (bank_read_enable),
    .bank_read_address         (bank_read_address),
    .bank_write_enable         (bank_write_enable),
    .bank_write_address        (bank_write_address),
    .bank_write_data           (bank_write_data),
    .bank_write_mask           (bank_write_mask)
  );

  // tracker
  logic        report_write_enable;
  logic [6:0]  report_write_address;
  logic [63:0] report_write_data;
  logic        report_last_written;
  logic        alert_set;

  kandy_tracker u_tracker (
    .clk                  (clk),
    .reset                (reset),
    .scan_en              (scan_en),
    .pass_read_valid      (pass_read_valid),
    .pass_read_address    (pass_read_address),
    .pass_good            (pass_good),
    .pass_frames          (pass_frames),
    .pass_alert_level     (pass_alert_level),
    .process_noise        (process_noise),
    .gain_table           (gain_table),
    .read_data            (bank_read_data),
    .write_enable         (tracker_write_enable),
    .write_address        (tracker_write_address),
    .write_data           (tracker_write_data),
    .report_write_enable  (report_write_enable),
    .report_write_address (report_write_address),
    .report_write_data    (report_write_data),
    .report_last_written  (report_last_written),
    .alert_set            (alert_set)
  );

  // banks, bank j holds bins 4a + j at address a
  kandy_sram_2p u_bank0 (
    .clk           (clk),
    .read_enable   (bank_read_enable),
    .read_address  (bank_read_address),
    .read_data     (bank_read_data[0 +: 64]),
    .write_enable  (bank_write_enable),
    .write_address (bank_write_address),
    .write_data    (bank_write_data[0 +: 64]),
    .write_mask    (bank_write_mask)
  );

  kandy_sram_2p u_bank1 (
    .clk           (clk),
    .read_enable   (bank_read_enable),
    .read_address  (bank_read_address),
    .read_data     (bank_read_data[64 +: 64]),
    .write_enable  (bank_write_enable),
    .write_address (bank_write_address),
    .write_data    (bank_write_data[64 +: 64]),
    .write_mask    (bank_write_mask)
  );

  kandy_sram_2p u_bank2 (
    .clk           (clk),
    .read_enable   (bank_read_enable),
    .read_address  (bank_read_address),
    .read_data     (bank_read_data[128 +: 64]),
    .write_enable  (bank_write_enable),
    .write_address (bank_write_address),
    .write_data    (bank_write_data[128 +: 64]),
    .write_mask    (bank_write_mask)
  );

  kandy_sram_2p u_bank3 (
    .clk           (clk),
    .read_enable   (bank_read_enable),
    .read_address  (bank_read_address),
    .read_data     (bank_read_data[192 +: 64]),
    .write_enable  (bank_write_enable),
    .write_address (bank_write_address),
    .write_data    (bank_write_data[192 +: 64]),
    .write_mask    (bank_write_mask)
  );

  // report path
  logic report_dropped;
  logic report_stored;

  kandy_report u_report (
    .clk                  (clk),
    .reset                (reset),
    .scan_en              (scan_en),
    .pass_start           (pass_start),
    .pass_good            (pass_good),
    .report_write_enable  (report_write_enable),
    .report_write_address (report_write_address),
    .report_write_data    (report_write_data),
    .report_last_written  (report_last_written),
    .alert_set            (alert_set),
    .alert_clear          (alert_clear),
    .radar_alert          (radar_alert),
    .report_dropped       (report_dropped),
    .report_stored        (report_stored),
    .m_axis_tvalid        (m_axis_tvalid),
    .m_axis_tready        (m_axis_tready),
    .m_axis_tdata         (m_axis_tdata),
    .m_axis_tlast         (m_axis_tlast)
  );

  // APB side and request crossing
  logic        request;
  logic [11:0] request_address;
  logic        request_write;
  logic [31:0] request_write_data;
  logic        request_sync;
  logic        acknowledge;
  logic        acknowledge_sync;
  logic [31:0] response_read_data;
  logic        response_error;

  kandy_apb_bridge u_bridge (
    .pclk               (pclk),
    .reset              (apb_reset),
    .core_in_reset      (core_in_reset),
    .paddr              (paddr),
    .psel               (psel),
    .penable            (penable),
    .pwrite             (pwrite),
    .pwdata             (pwdata),
    .prdata             (prdata),
    .pready             (pready),
    .pslverr            (pslverr),
    .request            (request),
    .request_address    (request_address),
    .request_write      (request_write),
    .request_write_data (request_write_data),
    .acknowledge_sync   (acknowledge_sync),
    .response_read_data (response_read_data),
    .response_error     (response_error)
  );

  // Address, data and response are held stable by the handshake, so only the request
  // and the acknowledge pass through synchronizers.
  kandy_sync u_request_sync (
    .clk      (clk),
    .data_in  (request),
    .data_out (request_sync)
  );

  kandy_sync u_acknowledge_sync (
    .clk      (pclk),
    .data_in  (acknowledge),
    .data_out (acknowledge_sync)
  );

  // register file
  kandy_regs #(
    .REF_BINS (REF_BINS)
  ) u_regs (
    .clk                 (clk),
    .reset               (reset),
    .request_sync        (request_sync),
    .request_address     (request_address),
    .request_write       (request_write),
    .request_write_data  (request_write_data),
    .acknowledge         (acknowledge),
    .response_read_data  (response_read_data),
    .response_error      (response_error),
    .pass_busy           (pass_busy),
    .gap_dropped         (gap_dropped),
    .gap_end             (gap_end),
    .gap_good            (gap_good),
    .report_dropped      (report_dropped),
    .report_stored       (report_stored),
    .init_done           (init_done),
    .radar_alert         (radar_alert),
    .rank_setting        (rank_setting),
    .offset_setting      (offset_setting),
    .frames_setting      (frames_setting),
    .alert_level_setting (alert_level_setting),
    .process_noise       (process_noise),
    .gain_table          (gain_table),
    .alert_clear         (alert_clear)
  );

endmodule
