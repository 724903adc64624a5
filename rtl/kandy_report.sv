// Report buffers, report stream and radar alert
//
// Each good pass start allocates one of the two buffers in turn, or drops the report when both are
// occupied. The tracker fills the allocated buffer, and a full buffer is read out in gap order into
// a queue of three words (the stream register and two skid entries). Reads are started from the
// queue's own fill level, so m_axis_tready only reaches the stream register and the read pointer.
module kandy_report (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  input  logic        pass_start,
  input  logic        pass_good,
  input  logic        report_write_enable,
  input  logic [6:0]  report_write_address,
  input  logic [63:0] report_write_data,
  input  logic        report_last_written,

  input  logic        alert_set,
  input  logic        alert_clear,
  output logic        radar_alert,

  output logic        report_dropped,
  output logic        report_stored,

  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tlast
);

  logic              gated_clk;
  logic              clock_enable;

  logic              decision;
  logic              allocate;
  logic [1:0]        occupied;
  logic              allocate_buffer;
  logic              release_buffer;
  logic              release_report;
  logic              filling;
  logic [1:0]        full;

  logic [1:0]        write_enable;
  logic [1:0]        read_enable;
  logic [63:0]       buffer0_read_data;
  logic [63:0]       buffer1_read_data;

  logic              read_buffer;
  logic [6:0]        read_address;
  logic              last_read;
  logic              read_start;
  logic              read_pending;
  logic              pending_buffer;
  logic              pending_last;
  logic [63:0]       read_data;

  logic [2:0]        queue_words;
  logic [1:0][64:0]  skid_entry;
  logic [64:0]       skid_head;
  logic              skid_write_pointer;
  logic              skid_read_pointer;
  logic [1:0]        skid_count;
  logic              skid_empty;
  logic              load_output;
  logic              output_take;

  // Clock gate
  // The gate stays open from a report's completion until its last word has left, and for one cycle
  // after every event. A pending read or a skid entry always comes with m_axis_tvalid high. Buffer
  // writes need no clock here, since the macros run on clk.
  assign clock_enable = reset
                      | pass_start
                      | report_last_written
                      | alert_set
                      | alert_clear
                      | report_dropped
                      | report_stored
                      | (|full)
                      | m_axis_tvalid;

  kandy_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (clock_enable),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // Allocation and release
  // Buffers are allocated alternately and released in the same order, so allocate_buffer is free
  // whenever either buffer is, and the buffer being filled is the other one.
  assign decision = pass_start & pass_good;
  assign allocate = decision & ~occupied[allocate_buffer];
  assign release_report = m_axis_tvalid & m_axis_tready & m_axis_tlast;

  always_ff @(posedge gated_clk)
    if (reset) begin
      occupied <= 2'b00;
      allocate_buffer <= 1'b0;
      release_buffer <= 1'b0;
    end else begin
      if (allocate) begin
        occupied[allocate_buffer] <= 1'b1;
        allocate_buffer <= ~allocate_buffer;
      end
      if (release_report) begin
        occupied[release_buffer] <= 1'b0;
        release_buffer <= ~release_buffer;
      end
    end

  always_ff @(posedge gated_clk)
    if (reset) begin
      report_dropped <= 1'b0;
      report_stored <= 1'b0;
    end else begin
      report_dropped <= decision & occupied[allocate_buffer];
      report_stored <= allocate;
    end

  // Filling
  always_ff @(posedge gated_clk)
    if (reset)
      filling <= 1'b0;
    else if (allocate)
      filling <= 1'b1;
    else if (report_last_written)
      filling <= 1'b0;

  always_ff @(posedge gated_clk)
    if (reset) begin
      full <= 2'b00;
    end else begin
      if (filling && report_last_written)
        full[~allocate_buffer] <= 1'b1;
      if (read_start && last_read)
        full[read_buffer] <= 1'b0;
    end

  assign write_enable[0] = report_write_enable & filling & allocate_buffer;
  assign write_enable[1] = report_write_enable & filling & ~allocate_buffer;

  // Buffers
  assign read_enable[0] = read_start & ~read_buffer;
  assign read_enable[1] = read_start & read_buffer;

  kandy_sram_2p u_buffer0 (
    .clk           (clk),
    .read_enable   (read_enable[0]),
    .read_address  (read_address),
    .read_data     (buffer0_read_data),
    .write_enable  (write_enable[0]),
    .write_address (report_write_address),
    .write_data    (report_write_data),
    .write_mask    ({64{1'b1}})
  );

  kandy_sram_2p u_buffer1 (
    .clk           (clk),
    .read_enable   (read_enable[1]),
    .read_address  (read_address),
    .read_data     (buffer1_read_data),
    .write_enable  (write_enable[1]),
    .write_address (report_write_address),
    .write_data    (report_write_data),
    .write_mask    ({64{1'b1}})
  );

  // Read start
  // A read starts only while the queue has room for it whatever m_axis_tready does next.
  assign queue_words = {2'b00, m_axis_tvalid} + {1'b0, skid_count} + {2'b00, read_pending};
  assign last_read = &read_address;
  assign read_start = full[read_buffer] & (queue_words < 3'd3);

  always_ff @(posedge gated_clk)
    if (reset) begin
      read_buffer <= 1'b0;
      read_address <= 7'd0;
      read_pending <= 1'b0;
    end else begin
      read_pending <= read_start;
      if (read_start) begin
        read_address <= read_address + 7'd1;
        if (last_read)
          read_buffer <= ~read_buffer;
      end
    end

  always_ff @(posedge gated_clk) begin
    pending_buffer <= read_buffer;
    pending_last <= last_read;
  end

  assign read_data = pending_buffer ? buffer1_read_data : buffer0_read_data;

  // Skid entries
  // Every read word is written into an entry. When it goes straight to the stream register, the
  // read pointer steps over it in the same cycle.
  assign skid_empty = skid_count == 2'd0;
  assign skid_head = skid_entry[skid_read_pointer];
  assign load_output = ~m_axis_tvalid | m_axis_tready;
  assign output_take = load_output & (~skid_empty | read_pending);

  always_ff @(posedge gated_clk)
    if (read_pending)
      skid_entry[skid_write_pointer] <= {pending_last, read_data};

  always_ff @(posedge gated_clk)
    if (reset) begin
      skid_write_pointer <= 1'b0;
      skid_read_pointer <= 1'b0;
      skid_count <= 2'd0;
    end else begin
      if (read_pending)
        skid_write_pointer <= ~skid_write_pointer;
      if (output_take)
        skid_read_pointer <= ~skid_read_pointer;
      skid_count <= skid_count + {1'b0, read_pending} - {1'b0, output_take};
    end

  // Stream register
  always_ff @(posedge gated_clk)
    if (reset) begin
      m_axis_tvalid <= 1'b0;
      m_axis_tlast <= 1'b0;
    end else begin
      if (load_output)
        m_axis_tvalid <= ~skid_empty | read_pending;
      if (output_take)
        m_axis_tlast <= skid_empty ? pending_last : skid_head[64];
    end

  always_ff @(posedge gated_clk)
    if (output_take)
      m_axis_tdata <= skid_empty ? read_data : skid_head[63:0];

  // Alert
  always_ff @(posedge gated_clk)
    if (reset)
      radar_alert <= 1'b0;
    else if (alert_set)
      radar_alert <= 1'b1;
    else if (alert_clear)
      radar_alert <= 1'b0;

endmodule
