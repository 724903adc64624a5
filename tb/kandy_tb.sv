// Kandy-SSE self-checking testbench

module kandy_tb;

  import kandy_model_pkg::*;

  localparam real RESET_NS = 60.0;
  localparam logic [63:0] ACCUMULATOR_MASK = 64'h0000_000F_FFFF_FFFF;
  localparam int BEAT_RING = 64;
  localparam longint PASS_LAST_EDGE = 150;
  localparam longint FIRST_WORD_EDGE = 151;

  // Clocks and resets
  real clk_period = 1.0;
  real pclk_period = 10.0;
  real pclk_phase = 0.37;
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  // Bin stream
  logic s_axis_tvalid = 1'b0;
  logic [127:0] s_axis_tdata = '0;
  logic [4:0] s_axis_tuser = '0;

  // Report stream and alert
  logic m_axis_tvalid;
  logic m_axis_tready = 1'b1;
  logic [63:0] m_axis_tdata;
  logic m_axis_tlast;
  logic radar_alert;

  // APB
  logic [11:0] paddr = '0;
  logic psel = 1'b0;
  logic penable = 1'b0;
  logic pwrite = 1'b0;
  logic [31:0] pwdata = '0;
  logic [31:0] prdata;
  logic pready;
  logic pslverr;

  // Scan, held off
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  // Driver requests
  // The class tasks write these, and module processes copy them to the DUT
  // inputs. Verilator does not see a write made inside a class task as a driver
  // of the variable, so combinational logic behind it could be updated one clk
  // edge late. The event control sits inside each process because Verilator
  // turns always @(x) y = x into combinational logic with the same fault.
  logic drive_rst_n = 1'b0;
  logic drive_presetn = 1'b0;
  logic drive_s_axis_tvalid = 1'b0;
  logic [127:0] drive_s_axis_tdata = '0;
  logic [4:0] drive_s_axis_tuser = '0;
  logic drive_m_axis_tready = 1'b1;
  logic [11:0] drive_paddr = '0;
  logic drive_psel = 1'b0;
  logic drive_penable = 1'b0;
  logic drive_pwrite = 1'b0;
  logic [31:0] drive_pwdata = '0;

  always begin
    @(drive_rst_n);
    rst_n = drive_rst_n;
  end

  always begin
    @(drive_presetn);
    presetn = drive_presetn;
  end

  always begin
    @(drive_s_axis_tvalid or drive_s_axis_tdata or drive_s_axis_tuser);
    s_axis_tvalid = drive_s_axis_tvalid;
    s_axis_tdata = drive_s_axis_tdata;
    s_axis_tuser = drive_s_axis_tuser;
  end

  always begin
    @(drive_m_axis_tready);
    m_axis_tready = drive_m_axis_tready;
  end

  always begin
    @(drive_paddr or drive_psel or drive_penable or drive_pwrite or drive_pwdata);
    paddr = drive_paddr;
    psel = drive_psel;
    penable = drive_penable;
    pwrite = drive_pwrite;
    pwdata = drive_pwdata;
  end

  kandy_sse dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tuser(s_axis_tuser),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tlast(m_axis_tlast),
    .radar_alert(radar_alert),
    .paddr(paddr),
    .psel(psel),
    .penable(penable),
    .pwrite(pwrite),
    .pwdata(pwdata),
    .prdata(prdata),
    .pready(pready),
    .pslverr(pslverr),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // ---------------------------------------------------------------------------
  // Run control

  string test_name = "workload";
  bit verbose = 1'b0;
  real trace_from = -1.0;
  int seed = 1;
  int errors = 0;
  int ref_bins = 0;
  kandy_model model;
  bit model_live = 1'b0;

  function automatic void fail(string message);
    errors++;
    $display("ERROR %0.3f ns: %s", $realtime, message);
    if (errors >= 40) begin
      $display("BENCH FAIL %0d errors in test %s, stopped", errors, test_name);
      $finish;
    end
  endfunction

  task automatic finish_run();
    if (kandy_sram_monitor_pkg::collisions != 0)
      fail($sformatf("%0d bank read and write of one address in one cycle, last at %0.3f ns in %s address %0d",
                     kandy_sram_monitor_pkg::collisions, kandy_sram_monitor_pkg::last_collision_time,
                     kandy_sram_monitor_pkg::instance_names[kandy_sram_monitor_pkg::last_collision_instance],
                     kandy_sram_monitor_pkg::last_collision_address));
    if (kandy_sram_monitor_pkg::unknown_writes != 0)
      fail($sformatf("%0d bank writes with unknown enable or address, last at %0.3f ns",
                     kandy_sram_monitor_pkg::unknown_writes, kandy_sram_monitor_pkg::last_unknown_time));
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors in test %s", errors, test_name);
    $finish;
  endtask

  // Random numbers, independent of the simulator
  int unsigned random_state = 32'h1234_5678;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(next_random() % $unsigned(high - low + 1));
  endfunction

  // ---------------------------------------------------------------------------
  // Clocks

  // pclk keeps a fixed phase to clk that differs from seed to seed
  initial begin
    real period;
    if ($value$plusargs("period_ns=%f", period)) clk_period = period;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("test=%s", test_name));
    verbose = $test$plusargs("verbose");
    void'($value$plusargs("trace_from=%f", trace_from));
    random_state = 32'(seed) * 32'h9E37_79B9 + 32'h7F4A_7C15;
    if (random_state == 0) random_state = 1;
    pclk_phase = real'(seed % 10) + 0.37;
    fork
      begin
        #(clk_period / 2.0);
        forever begin
          clk = ~clk;
          #(clk_period / 2.0);
        end
      end
      begin
        #(pclk_phase);
        forever begin
          pclk = ~pclk;
          #(pclk_period / 2.0);
        end
      end
    join_none
  end

  // The edge monitor counts clk edges with a nonblocking write, so between edges
  // posedge_count is the number of the last edge.
  longint posedge_count = 0;

  function automatic longint last_edge();
    return posedge_count;
  endfunction

  // ---------------------------------------------------------------------------
  // Edge monitor: model, report stream, alert and bank writes

  int core_low_edges = 0;
  longint core_high_edges = 0;
  longint core_rise_edge = 0;
  int report_word_index = 0;
  longint ready_low_edge = 0;
  // Gate-level runs start from a random state, so bank writes are judged only once rst_n
  // has been low for 8 edges: 3 for the reset to reach every flop, the rest for the write
  // pipeline to empty.
  bit core_reset_acted = 1'b0;
  int reports_received = 0;
  logic [63:0] received_report [WORDS];
  bit previous_valid = 1'b0;
  bit previous_ready = 1'b0;
  logic [63:0] previous_data;
  bit previous_last;
  bit status_write_busy = 1'b0;

  // Bank write bookkeeping
  bit strict_writes = 1'b0;
  real beat_time [BEAT_RING * WORDS];
  int frame_serial = -1;
  int pending_group [$];
  int pending_banks [$];
  int bank_instances [$];
  longint matched_writes = 0;
  int latency_max = 0;
  real write_window_end = 0.0;

  function automatic int bank_bit(int instance_id);
    foreach (bank_instances[i]) if (bank_instances[i] == instance_id) return 1 << i;
    bank_instances.push_back(instance_id);
    if (bank_instances.size() > 4) fail("accumulator writes reach more than four macros");
    return 1 << (bank_instances.size() - 1);
  endfunction

  function automatic real group_beat_time(int group);
    return beat_time[group % (BEAT_RING * WORDS)];
  endfunction

  function automatic void match_write(real time_ns, int instance_id, int address);
    int bit_value;
    int group;
    int beat;
    int last_needed;
    int idle_cycles;
    int latency;
    int expected;
    bit_value = bank_bit(instance_id);
    foreach (pending_group[i]) begin
      if ((pending_banks[i] & bit_value) == 0) begin
        group = pending_group[i];
        beat = group % WORDS;
        if (address != beat) begin
          fail($sformatf("bank write at address %0d, expected group %0d", address, beat));
          return;
        end
        last_needed = (beat + model.ahead > WORDS - 1) ? WORDS - 1 : beat + model.ahead;
        idle_cycles = int'((group_beat_time(group - beat + last_needed) - group_beat_time(group)) / clk_period)
                      - (last_needed - beat);
        latency = int'((time_ns - group_beat_time(group)) / clk_period);
        expected = model.latency_base() + idle_cycles;
        if (latency != expected)
          fail($sformatf("group %0d written %0d cycles after its beat, expected %0d", beat, latency, expected));
        if (latency > latency_max) latency_max = latency;
        matched_writes++;
        pending_banks[i] = pending_banks[i] | bit_value;
        if (pending_banks[i] == 4'hF) begin
          pending_group.delete(i);
          pending_banks.delete(i);
        end
        return;
      end
    end
    fail($sformatf("bank write at address %0d for no accepted beat", address));
  endfunction

  // Whole-word writes come from the initialisation pass, before a gap start can
  // count, or from a pass, which makes its accesses from edge t_e + 16 to t_e + 150
  function automatic void check_whole_write(real time_ns, int address);
    longint edge_number;
    longint after_gap_end;
    edge_number = model.edge_count - longint'(($realtime - time_ns) / clk_period);
    if (edge_number < FIRST_GAP_EDGE) return;
    after_gap_end = edge_number - model.last_gap_end;
    if (!model.have_accepted || after_gap_end < DECISION_DELAY || after_gap_end > PASS_LAST_EDGE)
      fail($sformatf("whole-word write at address %0d at edge %0d after rst_n, %0d edges after gap end",
                     address, edge_number, after_gap_end));
  endfunction

  function automatic void drain_writes();
    while (kandy_sram_monitor_pkg::write_time.size() > 0
           && kandy_sram_monitor_pkg::write_time[0] < $realtime - 0.01 * clk_period) begin
      if (kandy_sram_monitor_pkg::write_mask[0] == ACCUMULATOR_MASK) begin
        if (strict_writes && model_live)
          match_write(kandy_sram_monitor_pkg::write_time[0], kandy_sram_monitor_pkg::write_instance[0],
                      kandy_sram_monitor_pkg::write_address[0]);
        else if (core_reset_acted && kandy_sram_monitor_pkg::write_time[0] > write_window_end)
          fail($sformatf("bank write at address %0d outside an accepted gap",
                         kandy_sram_monitor_pkg::write_address[0]));
      end else if (model_live && kandy_sram_monitor_pkg::write_mask[0] == '1) begin
        check_whole_write(kandy_sram_monitor_pkg::write_time[0], kandy_sram_monitor_pkg::write_address[0]);
      end
      kandy_sram_monitor_pkg::pop_write();
    end
  endfunction

  function automatic bit alert_settled();
    if (!model_live || !rst_n || status_write_busy) return 0;
    if (model.pass_pending) return 0;
    if (model.have_accepted && model.edge_count - model.last_gap_end <= 170) return 0;
    return 1;
  endfunction

  // Simulation resolves the reset synchronizer early, so the core is in reset from the third
  // clk edge after rst_n falls and no macro is read or written from edge 4 until rst_n rises.
  // Each macro model counts the edges at which its read or write enable was not low; this
  // process, at each falling clk edge, judges the rising edge before it.
  longint enabled_edges_seen = 0;

  always @(negedge clk) begin : reset_idle_monitor
    if (!rst_n && core_low_edges >= 4 && kandy_sram_monitor_pkg::enabled_edges != enabled_edges_seen)
      fail($sformatf("macro read or write enabled at edge %0d after rst_n fell", core_low_edges));
    enabled_edges_seen = kandy_sram_monitor_pkg::enabled_edges;
  end

  always @(posedge clk) begin : edge_monitor
    logic valid;
    logic [127:0] data;
    logic [4:0] user;
    bit taken;
    bit last_taken;
    logic [63:0] expected;

    valid = s_axis_tvalid;
    data = s_axis_tdata;
    user = s_axis_tuser;
    taken = (m_axis_tvalid === 1'b1) && (m_axis_tready === 1'b1);
    last_taken = 1'b0;
    if (trace_from >= 0.0 && $realtime >= trace_from && $realtime < trace_from + 40.0 * clk_period)
      $display("%0.3f ns: m_axis_tvalid %b m_axis_tready %b m_axis_tlast %b m_axis_tdata %h", $realtime,
               m_axis_tvalid, m_axis_tready, m_axis_tlast, m_axis_tdata);

    if (!rst_n) begin
      core_low_edges++;
      if (core_low_edges >= 8) core_reset_acted = 1'b1;
      core_high_edges = 0;
    end else begin
      core_low_edges = 0;
      core_high_edges++;
    end

    // Report stream
    if (!rst_n) begin
      report_word_index = 0;
      if (core_low_edges >= 4 && m_axis_tvalid !== 1'b0) fail("m_axis_tvalid high during core reset");
      if (core_low_edges >= 4 && radar_alert !== 1'b0) fail("radar_alert high during core reset");
    end else if (model_live) begin
      // With the stream idle, the first word of a report is taken at edge t_e + 152. The
      // model counts this edge only after this check, so the difference here is 151.
      if (taken && report_word_index == 0 && model.have_accepted
          && model.report_words.size() == WORDS && ready_low_edge < model.last_gap_end
          && model.edge_count - model.last_gap_end != FIRST_WORD_EDGE)
        fail($sformatf("first report word taken %0d edges after gap end, expected %0d",
                       model.edge_count - model.last_gap_end, FIRST_WORD_EDGE));
      if (taken) begin
        if (model.report_words.size() == 0) begin
          fail($sformatf("report word %h with no report expected", m_axis_tdata));
        end else begin
          expected = model.report_words.pop_front();
          if (m_axis_tdata !== expected)
            fail($sformatf("report word %0d is %h, expected %h", report_word_index, m_axis_tdata, expected));
          if (m_axis_tlast !== (report_word_index == WORDS - 1))
            fail($sformatf("m_axis_tlast is %b on word %0d", m_axis_tlast, report_word_index));
          received_report[report_word_index] = m_axis_tdata;
          report_word_index++;
          if (report_word_index == WORDS) begin
            report_word_index = 0;
            last_taken = 1'b1;
            reports_received++;
          end
        end
      end
      if (previous_valid && !previous_ready && core_high_edges > 1
          && (m_axis_tvalid !== 1'b1 || m_axis_tdata !== previous_data || m_axis_tlast !== previous_last))
        fail("report word changed or withdrawn while m_axis_tready was low");
    end
    if (rst_n && $isunknown({m_axis_tvalid, m_axis_tlast, radar_alert})) fail("report stream or alert unknown");
    if (m_axis_tready !== 1'b1) ready_low_edge = model == null ? 0 : model.edge_count;
    previous_valid = (m_axis_tvalid === 1'b1);
    previous_ready = (m_axis_tready === 1'b1);
    previous_data = m_axis_tdata;
    previous_last = m_axis_tlast;

    // Model
    if (model != null && (model_live || !rst_n)) begin
      model_live = 1'b1;
      model.step(rst_n, valid, data, user, last_taken);
      if (verbose) begin
        if (model.gap_started)
          $display("%0.3f ns, edge %0d after rst_n: gap accepted, RANK %0d OFFSET %h F %0d ALERT_LEVEL %0d",
                   $realtime, model.edge_count, model.gap_rank, model.gap_offset, 1 << model.gap_frames_log2,
                   model.gap_alert_level);
        if (model.gap_rejected) $display("%0.3f ns, edge %0d after rst_n: gap dropped", $realtime, model.edge_count);
        if (model.gap_ended)
          $display("%0.3f ns, edge %0d after rst_n: gap end, %s", $realtime, model.edge_count,
                   model.pass_good ? "good" : "flagged");
        if (model.pass_done)
          $display("%0.3f ns, edge %0d after rst_n: pass, %s", $realtime, model.edge_count,
                   model.report_sent ? "report" : "no report");
      end
      if (model.beat_accepted || model.gap_open)
        write_window_end = $realtime + 20.0 * clk_period;
      if (model.beat_accepted && model.beat_index >= 0) begin
        if (model.beat_index == 0) frame_serial++;
        beat_time[(frame_serial * WORDS + model.beat_index) % (BEAT_RING * WORDS)] = $realtime;
        if (strict_writes) begin
          pending_group.push_back(frame_serial * WORDS + model.beat_index);
          pending_banks.push_back(0);
        end
      end
    end

    // Alert
    if (alert_settled() && radar_alert !== model.alert)
      fail($sformatf("radar_alert is %b, expected %b", radar_alert, model.alert));

    drain_writes();
    posedge_count <= posedge_count + 1;
  end

  // APB outputs while presetn is asserted
  int apb_low_edges = 0;

  always @(posedge pclk) begin : apb_monitor
    if (!presetn) begin
      apb_low_edges++;
      if (apb_low_edges >= 4 && (pready !== 1'b0 || pslverr !== 1'b0 || prdata !== 32'h0))
        fail("APB outputs not low during presetn");
    end else begin
      apb_low_edges = 0;
      if ($isunknown(pready) || $isunknown(pslverr)) fail("pready or pslverr unknown");
    end
  end

  // ---------------------------------------------------------------------------
  // Frame kinds

  localparam int KIND_NOISE = 0;
  localparam int KIND_EDGES = 1;
  localparam int KIND_CENSOR = 2;
  localparam int KIND_QUIET = 3;
  localparam int KIND_MARKED = 4;
  localparam int KIND_RAMP = 5;

  // Reset releases before a first transfer
  localparam int RELEASE_APB = 0;
  localparam int RELEASE_CORE = 1;
  localparam int RELEASE_BOTH = 2;
  localparam int RELEASE_APB_FIRST = 3;
  localparam int RELEASE_CORE_FIRST = 4;

  // Driver and test tasks sit in a class so that Verilator compiles each of
  // them once. Module tasks would be inlined at every call.
  class kandy_bench;

    task automatic wait_clk(int count);
      repeat (count) @(posedge clk);
      #(0.1 * clk_period);
    endtask

    task automatic wait_pclk(int count);
      repeat (count) @(posedge pclk);
      #(0.1 * pclk_period);
    endtask

    // ---------------------------------------------------------------------------
    // APB requester

    bit apb_busy = 1'b0;

    // Called just after a pclk edge: the setup phase is sampled at the next edge.
    // pready, pslverr and prdata are read on the edge itself.
    task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                                output logic [31:0] read_data, output bit error, output bit completed);
      int waited;
      completed = 1'b0;
      error = 1'b0;
      read_data = '0;
      drive_psel = 1'b1;
      drive_penable = 1'b0;
      drive_pwrite = write;
      drive_paddr = address;
      drive_pwdata = data;
      @(posedge pclk);
      #(0.1 * pclk_period);
      if (!presetn) begin
        drive_psel = 1'b0;
        return;
      end
      drive_penable = 1'b1;
      waited = 0;
      forever begin
        @(posedge pclk);
        if (!presetn) break;
        if (pready === 1'b1) begin
          read_data = prdata;
          error = pslverr;
          completed = 1'b1;
          break;
        end
        waited++;
        if (waited > 1000) begin
          fail($sformatf("no pready for %s of address %h", write ? "write" : "read", address));
          break;
        end
      end
      #(0.1 * pclk_period);
      drive_psel = 1'b0;
      drive_penable = 1'b0;
      drive_pwrite = 1'b0;
    endtask

    task automatic apb_acquire();
      while (apb_busy || !presetn) @(posedge pclk);
      apb_busy = 1'b1;
      wait_pclk(1);
      while (!presetn) wait_pclk(1);
    endtask

    task automatic reg_write(logic [11:0] address, logic [31:0] data);
      logic [31:0] read_data;
      bit error;
      bit completed;
      bit status;
      status = ({address[11:2], 2'b00} == ADDR_STATUS);
      apb_acquire();
      if (status) status_write_busy = 1'b1;
      apb_transfer(1'b1, address, data, read_data, error, completed);
      apb_busy = 1'b0;
      if (!completed) begin
        status_write_busy = 1'b0;
        return;
      end
      if (error !== model.unmapped(address))
        fail($sformatf("write of %h: pslverr %b", address, error));
      if (!error) model.write(address, data);
      if (status) begin
        repeat (2) @(posedge clk);
        status_write_busy = 1'b0;
      end
    endtask

    task automatic reg_read(logic [11:0] address, output logic [31:0] read_data);
      bit error;
      bit completed;
      logic [31:0] expected;
      logic [31:0] mask;
      apb_acquire();
      apb_transfer(1'b0, address, 32'h0, read_data, error, completed);
      apb_busy = 1'b0;
      if (!completed) return;
      expected = model.read(address);
      mask = model.read_mask(address);
      if (error !== model.unmapped(address))
        fail($sformatf("read of %h: pslverr %b", address, error));
      if ((read_data & mask) !== (expected & mask))
        fail($sformatf("read of %h returned %h, expected %h", address, read_data, expected));
    endtask

    task automatic reg_check(logic [11:0] address);
      logic [31:0] read_data;
      reg_read(address, read_data);
    endtask

    task automatic check_all_registers();
      reg_check(ADDR_ID);
      reg_check(ADDR_RANK);
      reg_check(ADDR_OFFSET);
      reg_check(ADDR_FRAMES);
      reg_check(ADDR_ALERT_LEVEL);
      reg_check(ADDR_PROCESS_NOISE);
      reg_check(ADDR_STATUS);
      reg_check(ADDR_DROPPED_GAPS);
      reg_check(ADDR_FLAGGED_GAPS);
      reg_check(ADDR_DROPPED_REPORTS);
      reg_check(ADDR_REPORTS);
    endtask

    task automatic check_status_and_counters();
      reg_check(ADDR_STATUS);
      reg_check(ADDR_DROPPED_GAPS);
      reg_check(ADDR_FLAGGED_GAPS);
      reg_check(ADDR_DROPPED_REPORTS);
      reg_check(ADDR_REPORTS);
    endtask

    // ---------------------------------------------------------------------------
    // Resets

    // rst_n is asserted and released 0.3 of a period after a clk edge, so edge 1
    // after release is the next clk edge.
    task automatic core_reset();
      @(posedge clk);
      #(0.3 * clk_period);
      drive_rst_n = 1'b0;
      #(RESET_NS);
      drive_rst_n = 1'b1;
      core_rise_edge = posedge_count + 1;
    endtask

    task automatic apb_reset();
      @(posedge pclk);
      #(0.31 * pclk_period);
      drive_presetn = 1'b0;
      #(RESET_NS);
      drive_presetn = 1'b1;
    endtask

    // ---------------------------------------------------------------------------
    // Bin stream driver

    // Inputs change a tenth of a period after an edge. Verilator lets a nonblocking
    // write from a suspended task reach flops on the same edge, so driving on the
    // edge itself would not be portable. Every driver call returns just after the
    // edge that sampled what it drove.

    logic [31:0] frame_data [BINS];
    int idle_before [WORDS];
    longint first_beat_edge = 0;
    longint last_beat_edge = 0;
    longint gap_end_edge = 0;
    longint beats_offered = 0;
    bit stream_abort = 1'b0;

    task automatic stream_sync();
      wait_clk(1);
    endtask

    task automatic drive_idle();
      drive_s_axis_tvalid = 1'b0;
      drive_s_axis_tuser = '0;
      drive_s_axis_tdata = {4{next_random()}};
      wait_clk(1);
    endtask

    task automatic drive_beat(logic [127:0] data, logic [4:0] user);
      drive_s_axis_tvalid = 1'b1;
      drive_s_axis_tdata = data;
      drive_s_axis_tuser = user;
      wait_clk(1);
    endtask

    task automatic idle_until(longint edge_number);
      while (last_edge() < edge_number) drive_idle();
    endtask

    task automatic send_frame(int chain, bit gap_start, bit gap_end);
      logic [127:0] data;
      for (int k = 0; k < WORDS; k++) begin
        repeat (idle_before[k]) drive_idle();
        for (int j = 0; j < 4; j++) data[32 * j +: 32] = frame_data[4 * k + j];
        drive_beat(data, {gap_end && k == WORDS - 1, gap_start && k == 0, k == 0, 2'(chain)});
        if (stream_abort) return;
        if (gap_start && k == 0) first_beat_edge = last_edge();
      end
      last_beat_edge = last_edge();
      if (gap_end) gap_end_edge = last_beat_edge;
    endtask

    // Frame contents

    int frame_kind = KIND_NOISE;
    int pulses_per_frame = 3;
    int marked_bin = 77;
    int censor_bin = 201;
    int idle_inside_percent = 0;
    int strong_last_beat = 0;
    int unsigned ramp_seed = 1;

    function automatic logic [31:0] sample(int in_phase, int quadrature);
      if (in_phase > 32767) in_phase = 32767;
      if (in_phase < -32768) in_phase = -32768;
      if (quadrature > 32767) quadrature = 32767;
      if (quadrature < -32768) quadrature = -32768;
      return {16'(in_phase), 16'(quadrature)};
    endfunction

    function automatic logic [31:0] noise_sample(int amplitude);
      return sample(random_range(-amplitude, amplitude), random_range(-amplitude, amplitude));
    endfunction

    function automatic logic [31:0] pulse_sample();
      return sample(random_range(8000, 32767) * (random_range(0, 1) ? 1 : -1),
                    random_range(8000, 32767) * (random_range(0, 1) ? 1 : -1));
    endfunction

    function automatic void make_noise_frame(int pulses);
      int level;
      int phase;
      level = random_range(40, 3000);
      phase = random_range(0, 63);
      for (int b = 0; b < BINS; b++)
        frame_data[b] = noise_sample(level + level * ((b * 5 + phase) % 64) / 64);
      for (int p = 0; p < pulses; p++) frame_data[random_range(0, BINS - 1)] = pulse_sample();
      if (random_range(0, 3) == 0) frame_data[random_range(0, BINS - 1)] = sample(-32768, -32768);
      if (random_range(0, 3) == 0) frame_data[random_range(0, BINS - 1)] = sample(0, random_range(0, 1));
    endfunction

    // Ties and pulses at both frame edges
    function automatic void make_edge_frame();
      logic [31:0] palette [3];
      make_noise_frame(1);
      for (int i = 0; i < 3; i++) palette[i] = noise_sample(random_range(50, 2000));
      for (int b = 0; b < 14; b++) begin
        frame_data[b] = palette[random_range(0, 2)];
        frame_data[BINS - 1 - b] = palette[random_range(0, 2)];
      end
      if (random_range(0, 2) != 0)
        for (int b = 2; b <= 5; b++) frame_data[b] = pulse_sample();
      if (random_range(0, 2) != 0)
        for (int b = 506; b <= 509; b++) frame_data[b] = pulse_sample();
      if (random_range(0, 3) == 0) begin
        frame_data[3] = frame_data[2];
        frame_data[507] = frame_data[506];
      end
      frame_data[11] = frame_data[4];
      if (strong_last_beat != 0)
        for (int b = 508; b < BINS; b++) frame_data[b] = sample(32767, -32768);
    endfunction

    // References of power 0x123450 and one pulse of I = Q = 30000
    function automatic void make_censor_frame();
      for (int b = 0; b < BINS; b++) frame_data[b] = sample(1092, 24);
      frame_data[censor_bin] = sample(30000, 30000);
    endfunction

    function automatic void make_quiet_frame();
      int level;
      level = random_range(500, 1500);
      for (int b = 0; b < BINS; b++) frame_data[b] = noise_sample(level);
    endfunction

    // Power falls by a quarter octave per bin over the 32 bins next to each frame
    // edge, so a cell near an edge sits above every folded reference in its
    // window. The middle is noise. Every frame of a gap is the same, so a hit
    // cell shows its noise code in the sum.
    function automatic void make_ramp_frame();
      int unsigned state;
      int distance;
      int amplitude;
      state = ramp_seed;
      for (int b = 0; b < BINS; b++) begin
        distance = (b < BINS - 1 - b) ? b : BINS - 1 - b;
        state = state * 32'd1664525 + 32'd1013904223;
        if (distance < 32) begin
          amplitude = int'(23170.0 * (2.0 ** (-real'(distance) / 8.0)));
          frame_data[b] = sample(amplitude, -amplitude);
        end else begin
          frame_data[b] = sample(300 + int'(state[31:20] % 2700), 300 + int'(state[19:8] % 2700));
        end
      end
    endfunction

    function automatic void make_frame();
      case (frame_kind)
        KIND_EDGES: make_edge_frame();
        KIND_CENSOR: make_censor_frame();
        KIND_QUIET: make_quiet_frame();
        KIND_RAMP: make_ramp_frame();
        KIND_MARKED: begin
          make_quiet_frame();
          frame_data[marked_bin] = sample(30000, -30000);
        end
        default: make_noise_frame(pulses_per_frame);
      endcase
      for (int k = 0; k < WORDS; k++)
        idle_before[k] = (k > 0 && random_range(0, 99) < idle_inside_percent) ? random_range(1, 3) : 0;
    endfunction

    // A gap of F frames from each chain; returns at the edge that samples gap end
    task automatic send_gap(int frames_per_chain, int idle_between);
      int order [4];
      int swap_with;
      int temporary;
      for (int f = 0; f < frames_per_chain; f++) begin
        for (int c = 0; c < 4; c++) order[c] = c;
        for (int c = 3; c > 0; c--) begin
          swap_with = random_range(0, c);
          temporary = order[c];
          order[c] = order[swap_with];
          order[swap_with] = temporary;
        end
        for (int c = 0; c < 4; c++) begin
          make_frame();
          if (frame_kind == KIND_EDGES) strong_last_beat = 1 - strong_last_beat;
          send_frame(order[c], f == 0 && c == 0, f == frames_per_chain - 1 && c == 3);
          if (stream_abort) begin
            drive_s_axis_tvalid = 1'b0;
            return;
          end
          beats_offered += WORDS;
          if (!(f == frames_per_chain - 1 && c == 3)) repeat (idle_between) drive_idle();
        end
      end
      drive_s_axis_tvalid = 1'b0;
    endtask

    // Next gap start sampled exactly spacing edges after the previous gap end
    task automatic gap_after(int frames_per_chain, int spacing, int idle_between);
      idle_until(gap_end_edge + spacing - 1);
      send_gap(frames_per_chain, idle_between);
    endtask

    // A register write that lands inside the next accepted gap
    task automatic write_during_gap(logic [11:0] address, logic [31:0] data);
      fork
        begin
          while (!model.gap_open) @(posedge clk);
          repeat (20) @(posedge clk);
          reg_write(address, data);
        end
      join_none
    endtask

    // Wait until every expected report has left and the last pass has settled
    task automatic drain(int limit_edges = 20000);
      int waited;
      waited = 0;
      while ((model.pass_pending || model.report_words.size() != 0
              || (model.have_accepted && model.edge_count - model.last_gap_end <= 180))
             && waited < limit_edges) begin
        drive_idle();
        waited++;
      end
      repeat (30) drive_idle();
      if (model.report_words.size() != 0)
        fail($sformatf("%0d report words never arrived", model.report_words.size()));
      if (strict_writes && pending_group.size() != 0)
        fail($sformatf("%0d groups never written to the banks", pending_group.size()));
    endtask

    task automatic set_tready(bit value);
      drive_m_axis_tready = value;
    endtask

    // Random backpressure with long stretches
    bit backpressure_on = 1'b0;

    task automatic backpressure();
      wait_clk(1);
      while (backpressure_on) begin
        drive_m_axis_tready = 1'b0;
        wait_clk(random_range(1, 3) == 1 ? random_range(100, 700) : random_range(1, 20));
        drive_m_axis_tready = 1'b1;
        wait_clk(random_range(1, 200));
        for (int i = 0; i < 40; i++) begin
          drive_m_axis_tready = 1'(random_range(0, 1));
          wait_clk(1);
        end
      end
      drive_m_axis_tready = 1'b1;
    endtask

    // ---------------------------------------------------------------------------
    // Start-up: read the ID, build the model, then reset the core again so the
    // model starts on the same edge as the design.

    task automatic start_up();
      logic [31:0] id;
      bit error;
      bit completed;
      #(RESET_NS + 3.3);
      drive_presetn = 1'b1;
      #(7.1);
      drive_rst_n = 1'b1;
      wait_pclk(6);
      apb_transfer(1'b0, ADDR_ID, 32'h0, id, error, completed);
      if (!completed || error || id[31:8] !== 24'h4B5301)
        fail($sformatf("ID reads %h", id));
      ref_bins = int'(id[7:0]);
      if (ref_bins < 12 || ref_bins > 24 || ref_bins % 2 != 0) begin
        fail($sformatf("REF_BINS %0d out of range", ref_bins));
        finish_run();
      end
      model = new(ref_bins);
      core_reset();
      kandy_sram_monitor_pkg::clear_flags();

      // Transfers before the fifth pclk edge after rst_n rises end in an error
      wait_pclk(5);
      stream_sync();
      $display("test %s seed %0d REF_BINS %0d", test_name, seed, ref_bins);
    endtask

    // ---------------------------------------------------------------------------
    // Tests

    // Back-to-back gaps at the minimum spacing, two idle cycles after every frame
    task automatic test_workload();
      longint cycles;
      real bins_per_cycle;
      longint bins_written;
      strict_writes = 1'b1;
      pulses_per_frame = 4;
      idle_until(core_rise_edge + 148);
      cycles = 0;
      beats_offered = 0;
      matched_writes = 0;
      for (int g = 0; g < 5; g++) begin
        if (g == 2) write_during_gap(ADDR_FRAMES, 32'd1);
        if (g == 0) send_gap(1, 2);
        else gap_after(g < 3 ? 1 : 2, GAP_SPACING, 2);
        cycles += last_beat_edge - first_beat_edge + 1;
      end
      drain();
      check_status_and_counters();
      bins_written = matched_writes;
      bins_per_cycle = real'(bins_written) / real'(cycles);
      $display("FIGURE bins_per_cycle %0.4f", bins_per_cycle);
      $display("FIGURE dropped_bins %0d", 4 * beats_offered - bins_written);
      $display("FIGURE latency_cycles %0d", latency_max);
      if (bins_per_cycle < 3.92) fail("bins_per_cycle below 3.92");
      if (4 * beats_offered != bins_written) fail("bins dropped");
      if (latency_max > 18) fail("latency above 18 cycles");
      if (reports_received != 5) fail($sformatf("%0d reports received, expected 5", reports_received));
    endtask

    // Every rank against ties and pulses at the frame edges
    task automatic test_edges();
      int ranks [$];
      strict_writes = 1'b1;
      frame_kind = KIND_EDGES;
      for (int r = 0; r < ref_bins; r++) ranks.push_back(r);
      idle_until(core_rise_edge + 148);
      for (int i = 0; i < ranks.size(); i++) begin
        reg_write(ADDR_RANK, 32'(ranks[i]));
        stream_sync();
        if (i == 0) send_gap(1, 0);
        else gap_after(1, GAP_SPACING, (i % 2) * 2);
      end
      drain();
      check_status_and_counters();

      // Every rank against the edge ramp. With OFFSET 0 and unit gain the report
      // carries the noise code of each hit cell, folded references included.
      for (int i = 0; i < 32; i++) reg_write(ADDR_GAIN + 12'(4 * i), 32'd1024);
      reg_write(ADDR_OFFSET, 32'h0);
      frame_kind = KIND_RAMP;
      for (int r = 0; r < ref_bins; r++) begin
        reg_write(ADDR_RANK, 32'(r));
        ramp_seed = next_random();
        stream_sync();
        gap_after(1, GAP_SPACING, (r % 2) * 2);
      end
      drain();
      check_status_and_counters();
    endtask

    // The worked example of the specification, checked by hand as well
    task automatic check_censor_report(int bin);
      logic [63:0] expected;
      for (int a = 0; a < WORDS; a++) begin
        expected = 64'h3080_3080_3080_3080;
        if (a == bin / 4) expected[16 * (bin % 4) +: 16] = 16'h3084;
        if (received_report[a] !== expected)
          fail($sformatf("censor example: word %0d is %h, hand figure %h", a, received_report[a], expected));
      end
    endtask

    task automatic test_censor();
      int received;
      strict_writes = 1'b1;
      for (int i = 0; i < 32; i++) reg_write(ADDR_GAIN + 12'(4 * i), 32'd1024);
      reg_write(ADDR_OFFSET, 32'h0C00);
      reg_write(ADDR_FRAMES, 32'd0);
      stream_sync();
      idle_until(core_rise_edge + 148);
      frame_kind = KIND_CENSOR;
      censor_bin = 201;
      received = reports_received;
      send_gap(1, 2);
      drain();
      if (reports_received != received + 1) fail("censor example: no report");
      check_censor_report(censor_bin);
      censor_bin = 0;
      received = reports_received;
      gap_after(1, GAP_SPACING, 0);
      drain();
      if (reports_received != received + 1) fail("censor example: no report");
      check_censor_report(censor_bin);
      censor_bin = 510;
      received = reports_received;
      gap_after(1, GAP_SPACING, 2);
      drain();
      if (reports_received != received + 1) fail("censor example: no report");
      check_censor_report(censor_bin);
      check_status_and_counters();
    endtask

    // Idle cycles inside frames, with the stated latency per group
    task automatic test_idle();
      strict_writes = 1'b1;
      idle_until(core_rise_edge + 148);
      idle_inside_percent = 3;
      send_gap(1, 2);
      idle_inside_percent = 8;
      gap_after(1, GAP_SPACING, 1);
      reg_write(ADDR_FRAMES, 32'd1);
      stream_sync();
      idle_inside_percent = 2;
      gap_after(2, GAP_SPACING + 40, 0);
      idle_inside_percent = 0;
      gap_after(1, GAP_SPACING, 2);
      drain();
      check_status_and_counters();
    endtask

    // Each F, configuration written during gaps, and the alert level
    task automatic test_frames();
      int frames_log2 [5] = '{0, 1, 2, 3, 0};
      strict_writes = 1'b1;
      idle_until(core_rise_edge + 148);
      frame_kind = KIND_NOISE;
      for (int g = 0; g < 5; g++) begin
        fork
          begin
            int next_frames;
            next_frames = (g < 4) ? frames_log2[g + 1] : 0;
            while (!model.gap_open) @(posedge clk);
            repeat (20) @(posedge clk);
            reg_write(ADDR_FRAMES, 32'(next_frames));
            reg_write(ADDR_RANK, 32'(random_range(0, ref_bins - 1)));
            reg_write(ADDR_OFFSET, 32'(random_range(16'h0300, 16'h1400)));
            reg_write(ADDR_ALERT_LEVEL, 32'(random_range(20, 40)));
          end
        join_none

        // At F = 8 a marked bin is hit 32 times, so its count saturates in the report
        frame_kind = (frames_log2[g] == 3) ? KIND_MARKED : KIND_NOISE;
        if (g == 0) send_gap(1 << frames_log2[g], 2);
        else gap_after(1 << frames_log2[g], GAP_SPACING, 2);
      end
      drain();
      check_status_and_counters();

      // Alert: a marked bin hit in every frame
      reg_write(ADDR_STATUS, 32'h1);
      reg_write(ADDR_FRAMES, 32'd1);
      reg_write(ADDR_ALERT_LEVEL, 32'd6);
      reg_write(ADDR_OFFSET, 32'h0C00);
      stream_sync();
      frame_kind = KIND_MARKED;
      gap_after(2, GAP_SPACING, 2);
      drain();
      if (!model.alert) fail("alert case did not set the model's alert");
      check_status_and_counters();

      // The alert stays set through gaps without hits
      frame_kind = KIND_QUIET;
      reg_write(ADDR_ALERT_LEVEL, 32'd8);
      stream_sync();
      gap_after(2, GAP_SPACING, 2);
      gap_after(2, GAP_SPACING, 2);
      drain();
      reg_check(ADDR_STATUS);
      reg_write(ADDR_STATUS, 32'h0);
      reg_write(ADDR_STATUS, 32'hE);
      reg_check(ADDR_STATUS);
      if (radar_alert !== 1'b1) fail("radar_alert cleared without a write of STATUS.ALERT");
      reg_write(ADDR_STATUS, 32'h1);
      reg_check(ADDR_STATUS);

      // Set again, then cleared while idle
      frame_kind = KIND_MARKED;
      reg_write(ADDR_ALERT_LEVEL, 32'd8);
      stream_sync();
      gap_after(2, GAP_SPACING, 2);
      drain();
      reg_check(ADDR_STATUS);
      reg_write(ADDR_STATUS, 32'h1);
      check_all_registers();
    endtask

    // Early gaps, wrong frame counts and malformed gaps
    task automatic send_raw_frame(int chain, int beats, bit gap_start, bit gap_end_last,
                                  int gap_end_at = -1, int chain_switch_at = -1);
      logic [127:0] data;
      int beat_chain;
      make_noise_frame(3);
      for (int k = 0; k < beats; k++) begin
        for (int j = 0; j < 4; j++) data[32 * j +: 32] = frame_data[(4 * k + j) % BINS];
        beat_chain = (chain_switch_at >= 0 && k >= chain_switch_at) ? (chain + 1) % 4 : chain;
        drive_beat(data, {(gap_end_last && k == beats - 1) || k == gap_end_at, gap_start && k == 0,
                          k == 0, 2'(beat_chain)});
        if ((gap_end_last && k == beats - 1) || k == gap_end_at) gap_end_edge = last_edge();
      end
      drive_idle();
      drive_idle();
    endtask

    task automatic check_quiet();
      drain();
      check_status_and_counters();
    endtask

    task automatic test_errors();
      strict_writes = 1'b0;
      frame_kind = KIND_NOISE;
      idle_until(core_rise_edge + 148);

      // Early gaps are dropped whole; 160 is accepted
      send_gap(1, 2);
      gap_after(1, 159, 2);
      idle_until(last_edge() + 20);
      gap_after(1, 200, 2);
      gap_after(1, 120, 2);
      gap_after(1, 700, 2);
      write_during_gap(ADDR_FRAMES, 32'd1);
      gap_after(1, GAP_SPACING, 2);
      begin
        longint accepted_end;
        accepted_end = gap_end_edge;
        idle_until(accepted_end + 19);
        send_raw_frame(0, WORDS, 1'b1, 1'b1);
        gap_end_edge = accepted_end;
      end
      gap_after(2, GAP_SPACING, 2);
      check_quiet();
      reg_write(ADDR_STATUS, 32'h2);
      reg_write(ADDR_DROPPED_GAPS, 32'h0);
      check_status_and_counters();

      // Wrong frame counts: flagged, with ALERT_LEVEL 1 so a processed pass would alert
      reg_write(ADDR_STATUS, 32'h1);
      reg_write(ADDR_ALERT_LEVEL, 32'd1);
      stream_sync();
      idle_until(last_edge() + 10);
      send_raw_frame(0, WORDS, 1'b1, 1'b0);
      send_raw_frame(1, WORDS, 1'b0, 1'b0);
      send_raw_frame(1, WORDS, 1'b0, 1'b0);
      send_raw_frame(1, WORDS, 1'b0, 1'b0);
      send_raw_frame(2, WORDS, 1'b0, 1'b0);
      send_raw_frame(2, WORDS, 1'b0, 1'b0);
      send_raw_frame(3, WORDS, 1'b0, 1'b0);
      send_raw_frame(3, WORDS, 1'b0, 1'b1);
      check_quiet();
      reg_write(ADDR_ALERT_LEVEL, 32'd0);
      stream_sync();
      gap_after(2, GAP_SPACING, 2);
      check_quiet();

      // Frame start before the frame is complete
      reg_write(ADDR_ALERT_LEVEL, 32'd1);
      stream_sync();
      idle_until(last_edge() + 10);
      send_raw_frame(0, 60, 1'b1, 1'b0);
      for (int c = 0; c < 4; c++) begin
        send_raw_frame(c, WORDS, 1'b0, 1'b0);
        send_raw_frame(c, WORDS, 1'b0, c == 3);
      end
      check_quiet();

      // Chain change inside a frame
      idle_until(last_edge() + 10);
      for (int c = 0; c < 4; c++) begin
        send_raw_frame(c, WORDS, c == 0, 1'b0, -1, c == 1 ? 70 : -1);
        send_raw_frame(c, WORDS, 1'b0, c == 3);
      end
      check_quiet();

      // Gap start inside an open gap
      idle_until(last_edge() + 10);
      for (int c = 0; c < 4; c++) begin
        send_raw_frame(c, WORDS, c == 0 || c == 2, 1'b0);
        send_raw_frame(c, WORDS, 1'b0, c == 3);
      end
      check_quiet();

      // Gap end on beat 100
      idle_until(last_edge() + 10);
      for (int c = 0; c < 4; c++) begin
        send_raw_frame(c, WORDS, c == 0, 1'b0);
        send_raw_frame(c, WORDS, 1'b0, 1'b0, c == 3 ? 100 : -1);
      end
      check_quiet();

      // A beat without frame start after a complete frame
      idle_until(last_edge() + 10);
      for (int c = 0; c < 4; c++) begin
        send_raw_frame(c, WORDS, c == 0, 1'b0);
        if (c == 1) send_raw_frame(c, WORDS + 1, 1'b0, 1'b0);
        else send_raw_frame(c, WORDS, 1'b0, c == 3);
      end
      check_quiet();

      // A good gap depends on its own frames only
      reg_write(ADDR_ALERT_LEVEL, 32'd0);
      stream_sync();
      gap_after(2, GAP_SPACING, 2);
      check_quiet();
      reg_write(ADDR_STATUS, 32'hF);
      reg_write(ADDR_FLAGGED_GAPS, 32'hFFFF);
      check_all_registers();
    endtask

    // Report buffers under backpressure
    task automatic test_backpressure();
      strict_writes = 1'b1;
      idle_until(core_rise_edge + 148);
      backpressure_on = 1'b1;
      fork
        backpressure();
      join_none
      send_gap(1, 2);
      for (int g = 0; g < 5; g++) gap_after(1, GAP_SPACING + (g % 2) * random_range(0, 300), 2);
      backpressure_on = 1'b0;
      repeat (2000) drive_idle();
      drain();
      check_status_and_counters();

      // Both buffers full: the third report is dropped
      set_tready(1'b0);
      stream_sync();
      gap_after(1, GAP_SPACING, 2);
      gap_after(1, GAP_SPACING, 2);
      gap_after(1, GAP_SPACING, 2);
      idle_until(gap_end_edge + 400);
      if (model.dropped_reports == 0) fail("backpressure case did not drop a report in the model");
      check_status_and_counters();
      set_tready(1'b1);
      drain();
      reg_write(ADDR_STATUS, 32'h8);
      reg_write(ADDR_DROPPED_REPORTS, 32'h1);
      reg_write(ADDR_REPORTS, 32'h0);
      check_status_and_counters();
    endtask

    // Registers, saturation, unmapped addresses, W1C, write-clears and held writes
    task automatic test_apb();
      logic [31:0] read_data;
      longint pass_start;
      longint held_done;
      int index;
      int unmapped [8] = '{12'h02C, 12'h030, 12'h0FC, 12'h180, 12'h1FC, 12'h400, 12'h800, 12'hFFC};
      strict_writes = 1'b0;

      // Reset values
      idle_until(core_rise_edge + 148);
      check_all_registers();
      for (int i = 0; i < 32; i++) reg_check(ADDR_GAIN + 12'(4 * i));

      // Unmapped addresses change nothing
      foreach (unmapped[i]) begin
        reg_check(12'(unmapped[i]));
        reg_write(12'(unmapped[i]), 32'hFFFF_FFFF);
      end
      reg_write(ADDR_ID, 32'h0);
      check_all_registers();

      // Fields, reserved bits and paddr[1:0]
      reg_write(ADDR_OFFSET, 32'hABCD_1234);
      reg_write(ADDR_FRAMES, 32'hFFFF_FFFE);
      reg_write(ADDR_ALERT_LEVEL, 32'h0000_00FF);
      reg_write(ADDR_PROCESS_NOISE, 32'h1234_5ABC);
      check_all_registers();
      reg_write(ADDR_OFFSET + 12'h3, 32'h0000_0C00);
      reg_check(ADDR_OFFSET + 12'h1);
      reg_write(ADDR_GAIN + 12'h6, 32'd700);
      reg_check(ADDR_GAIN + 12'h4);
      reg_check(ADDR_GAIN + 12'h7);

      // Saturation
      reg_write(ADDR_RANK, 32'd31);
      reg_check(ADDR_RANK);
      reg_write(ADDR_RANK, 32'(ref_bins));
      reg_check(ADDR_RANK);
      reg_write(ADDR_RANK, 32'(ref_bins - 1));
      reg_check(ADDR_RANK);
      reg_write(ADDR_RANK, 32'd0);
      reg_check(ADDR_RANK);
      reg_write(ADDR_RANK, 32'(ref_bins / 2));
      reg_check(ADDR_RANK);
      reg_write(ADDR_GAIN + 12'h010, 32'h7FF);
      reg_write(ADDR_GAIN + 12'h014, 32'd1025);
      reg_write(ADDR_GAIN + 12'h018, 32'd1024);
      reg_write(ADDR_GAIN + 12'h01C, 32'd1023);
      reg_write(ADDR_GAIN + 12'h020, 32'd0);
      for (int i = 4; i <= 8; i++) reg_check(ADDR_GAIN + 12'(4 * i));
      reg_write(ADDR_FRAMES, 32'd0);
      reg_write(ADDR_ALERT_LEVEL, 32'd8);
      reg_write(ADDR_PROCESS_NOISE, 32'h010);

      // Counters and status bits: one report, one dropped gap, one flagged gap
      stream_sync();
      send_gap(1, 2);
      idle_until(gap_end_edge + 40);
      send_raw_frame(2, WORDS, 1'b1, 1'b1);
      idle_until(gap_end_edge + 400);
      send_raw_frame(1, WORDS, 1'b1, 1'b1);
      check_quiet();
      reg_write(ADDR_STATUS, 32'h0);
      reg_check(ADDR_STATUS);
      reg_write(ADDR_STATUS, 32'h4);
      reg_check(ADDR_STATUS);
      reg_write(ADDR_DROPPED_GAPS, 32'h1234);
      reg_write(ADDR_REPORTS, 32'h0);
      check_all_registers();
      reg_write(ADDR_STATUS, 32'hFFFF_FFFF);
      reg_write(ADDR_FLAGGED_GAPS, 32'h0);
      check_all_registers();

      // Held GAIN write: pready only after the pass, which uses the old value.
      // Every bin has the same variance here, so one table entry serves the pass.
      stream_sync();
      gap_after(1, 300, 2);
      pass_start = gap_end_edge + 16;
      index = int'(model.variance[0][11:7]);
      idle_until(gap_end_edge + 30);
      fork
        begin
          reg_write(ADDR_GAIN + 12'(4 * index), 32'(model.gain[index] ^ 11'h2A5) & 32'h3FF);
          held_done = posedge_count;
        end
      join_none
      idle_until(gap_end_edge + 200);
      wait (!apb_busy);
      stream_sync();
      if (held_done < pass_start + WORDS - 1)
        fail($sformatf("held GAIN write completed %0d edges after gap end, inside the pass",
                       held_done - gap_end_edge));

      // Reads are never held; PROCESS_NOISE is held like GAIN
      gap_after(1, GAP_SPACING, 2);
      pass_start = gap_end_edge + 16;
      idle_until(pass_start + 10);
      fork
        reg_check(ADDR_RANK);
      join_none
      idle_until(pass_start + 110);
      if (apb_busy) fail("read held during the pass");
      wait (!apb_busy);
      stream_sync();
      fork
        begin
          reg_write(ADDR_PROCESS_NOISE, 32'h3A0);
          held_done = posedge_count;
        end
      join_none
      idle_until(gap_end_edge + 200);
      wait (!apb_busy);
      stream_sync();
      if (held_done < pass_start + WORDS - 1)
        fail($sformatf("held PROCESS_NOISE write completed %0d edges after gap end, inside the pass",
                       held_done - gap_end_edge));
      gap_after(1, GAP_SPACING, 2);
      gap_after(1, GAP_SPACING, 2);
      drain();
      check_all_registers();
      for (int i = 0; i < 32; i++) reg_check(ADDR_GAIN + 12'(4 * i));
    endtask

    // ---------------------------------------------------------------------------
    // Resets

    // Access phase first sampled at pclk edge `access_edge` after a release that
    // happened just now
    task automatic access_after_release(bit write, logic [11:0] address, logic [31:0] data, int access_edge,
                                        output logic [31:0] read_data, output bit error, output bit completed);
      if (apb_busy) fail("APB still busy at reset release");
      while (apb_busy) @(posedge pclk);
      apb_busy = 1'b1;
      wait_pclk(access_edge - 2);
      apb_transfer(write, address, data, read_data, error, completed);
      apb_busy = 1'b0;
    endtask

    task automatic expect_error_access(string what, bit error, bit completed, logic [31:0] read_data);
      if (!completed) fail($sformatf("%s: transfer not completed", what));
      else if (error !== 1'b1 || read_data !== 32'h0)
        fail($sformatf("%s: pslverr %b prdata %h, expected an error with 0", what, error, read_data));
    endtask

    task automatic expect_normal_read(string what, logic [11:0] address, bit error, bit completed,
                                      logic [31:0] read_data);
      if (!completed || error !== 1'b0 || read_data !== model.read(address))
        fail($sformatf("%s: completed %b pslverr %b prdata %h, expected %h", what, completed, error,
                       read_data, model.read(address)));
    endtask

    // The resets fall together and rise RESET_NS later, an ordered pair one pclk period
    // apart. The transfer is driven from the fall, and its setup phase is sampled at edge 1
    // after the first release, or after the second. Edges count from the first release.
    task automatic first_transfer(int release_kind, bit after_second, bit write, logic [11:0] address,
                                  logic [31:0] data);
      string names [5] = '{"presetn alone", "rst_n alone", "both at one edge", "presetn first", "rst_n first"};
      string what;
      bit core;
      bit apb;
      bit ordered;
      int apb_release_edge;
      int core_release_edge;
      int setup_edge;
      int taken_edge;
      bit refused;
      int expected_edge;
      int ready_edge;
      logic [31:0] read_data;
      bit error;
      core = release_kind != RELEASE_APB;
      apb = release_kind != RELEASE_CORE;
      ordered = release_kind == RELEASE_APB_FIRST || release_kind == RELEASE_CORE_FIRST;
      apb_release_edge = release_kind == RELEASE_CORE_FIRST ? 2 : 1;
      core_release_edge = release_kind == RELEASE_APB_FIRST ? 2 : 1;
      setup_edge = (ordered && after_second) ? 2 : 1;
      what = $sformatf("%s of %h after %s, setup at pclk edge %0d", write ? "write" : "read", address,
                       names[release_kind], setup_edge);

      // Taken from the APB side's edge 5 on, refused before the core's edge 5
      taken_edge = setup_edge + 1;
      if (apb && taken_edge < apb_release_edge + 4) taken_edge = apb_release_edge + 4;
      refused = core && taken_edge < core_release_edge + 4;
      expected_edge = refused ? taken_edge + 1 : taken_edge + 4;

      // Resets and the setup phase
      while (apb_busy) @(posedge pclk);
      apb_busy = 1'b1;
      @(posedge pclk);
      #(0.31 * pclk_period);
      if (core) drive_rst_n = 1'b0;
      if (apb) drive_presetn = 1'b0;
      drive_psel = 1'b1;
      drive_penable = 1'b0;
      drive_pwrite = write;
      drive_paddr = address;
      drive_pwdata = data;
      #(RESET_NS);
      if (apb && apb_release_edge == 1) drive_presetn = 1'b1;
      if (core && core_release_edge == 1) begin
        drive_rst_n = 1'b1;
        core_rise_edge = posedge_count + 1;
      end

      // Access phase until pready
      ready_edge = 0;
      for (int edge_number = 1; edge_number <= 40 && ready_edge == 0; edge_number++) begin
        @(posedge pclk);
        if (pready === 1'b1) begin
          ready_edge = edge_number;
          read_data = prdata;
          error = pslverr;
        end else begin
          #(0.1 * pclk_period);
          if (edge_number == setup_edge) drive_penable = 1'b1;
          #(0.21 * pclk_period);
          if (edge_number == 1 && apb_release_edge == 2) drive_presetn = 1'b1;
          if (edge_number == 1 && core_release_edge == 2) begin
            drive_rst_n = 1'b1;
            core_rise_edge = posedge_count + 1;
          end
        end
      end
      #(0.1 * pclk_period);
      drive_psel = 1'b0;
      drive_penable = 1'b0;
      drive_pwrite = 1'b0;
      apb_busy = 1'b0;

      // Outcome
      if (ready_edge == 0) begin
        fail($sformatf("%s: no pready", what));
        return;
      end
      if (ready_edge != expected_edge)
        fail($sformatf("%s: pready at edge %0d, expected %0d", what, ready_edge, expected_edge));
      if (error !== refused)
        fail($sformatf("%s: pslverr %b, expected %b", what, error, refused));
      if (refused && read_data !== 32'h0)
        fail($sformatf("%s: refused with prdata %h", what, read_data));
      if (!refused && !write && read_data !== model.read(address))
        fail($sformatf("%s: prdata %h, expected %h", what, read_data, model.read(address)));
      if (error === 1'b0 && write) model.write(address, data);
    endtask

    // rst_n falls just after a clk edge and rises RESET_NS later. This returns 0.2 of a
    // period before the rise, so a beat driven next is sampled at edge 1.
    task automatic core_reset_before_beat();
      drive_idle();
      #(0.2 * clk_period);
      drive_rst_n = 1'b0;
      repeat (int'($ceil(RESET_NS / clk_period))) drive_idle();
      fork
        begin
          #(0.2 * clk_period);
          drive_rst_n = 1'b1;
          core_rise_edge = posedge_count + 1;
        end
      join_none
    endtask

    // Configuration and gaps with random contents
    task automatic random_traffic(int gaps);
      frame_kind = KIND_NOISE;
      for (int g = 0; g < gaps; g++) begin
        reg_write(ADDR_RANK, 32'(random_range(0, ref_bins - 1)));
        reg_write(ADDR_OFFSET, 32'(random_range(16'h0200, 16'h1000)));
        reg_write(ADDR_FRAMES, 32'(random_range(0, 1)));
        reg_write(ADDR_ALERT_LEVEL, 32'(random_range(1, 6)));
        for (int i = 0; i < 3; i++) begin
          int index;
          index = random_range(0, 31);
          reg_write(ADDR_GAIN + 12'(4 * index), 32'(random_range(0, 1100)));
        end
        stream_sync();
        idle_until(gap_end_edge + GAP_SPACING + random_range(0, 100));
        send_gap(1 << model.frames_log2, random_range(0, 3));
      end
    endtask

    // After a core reset: a gap whose start is sampled at edge `start_edge`

    task automatic gap_after_core_reset(int start_edge);
      int received;
      stream_sync();
      if (last_edge() > core_rise_edge + start_edge - 2) fail("gap after reset is late");
      idle_until(core_rise_edge + start_edge - 2);
      received = reports_received;
      frame_kind = KIND_NOISE;
      send_gap(1 << model.frames_log2, 2);
      check_quiet();
      if (reports_received != received + (start_edge >= FIRST_GAP_EDGE ? 1 : 0))
        fail($sformatf("%0d reports after a gap at edge %0d after rst_n", reports_received - received, start_edge));
      check_all_registers();
    endtask

    task automatic test_reset_core();
      logic [31:0] read_data;
      bit error;
      bit completed;
      bit phase_done;
      int received;
      strict_writes = 1'b0;
      idle_until(core_rise_edge + 148);

      // Mid-gap from a random state; access at pclk edge 4 after release
      backpressure_on = 1'b1;
      fork
        backpressure();
      join_none
      random_traffic(2);
      phase_done = 1'b0;
      fork
        begin
          while (!model.gap_open) @(posedge clk);
          repeat (random_range(20, 200)) @(posedge clk);
          core_reset();
          stream_abort = 1'b1;
          access_after_release(1'b0, ADDR_ID, 32'h0, 4, read_data, error, completed);
          expect_error_access("access at pclk edge 4 after rst_n", error, completed, read_data);
          phase_done = 1'b1;
        end
      join_none
      stream_sync();
      idle_until(gap_end_edge + GAP_SPACING + 10);
      send_gap(1, 2);
      stream_abort = 1'b0;
      backpressure_on = 1'b0;
      set_tready(1'b1);
      gap_after_core_reset(139);
      wait (phase_done);

      // During a pass; a write at pclk edge 5 after release
      stream_sync();
      random_traffic(1);
      idle_until(gap_end_edge + 60);
      core_reset();
      access_after_release(1'b1, ADDR_OFFSET, 32'h0A00, 5, read_data, error, completed);
      if (!completed || error !== 1'b0) fail("write at pclk edge 5 after rst_n failed");
      else model.write(ADDR_OFFSET, 32'h0A00);
      gap_after_core_reset(140);

      // While a report streams, with a read during reset
      random_traffic(1);
      set_tready(1'b0);
      idle_until(gap_end_edge + 200);
      set_tready(1'b1);
      repeat (random_range(2, 100)) drive_idle();
      fork
        begin
          wait (!rst_n);
          while (apb_busy) @(posedge pclk);
          apb_busy = 1'b1;
          wait_pclk(1);
          apb_transfer(1'b0, ADDR_RANK, 32'h0, read_data, error, completed);
          apb_busy = 1'b0;
          expect_error_access("read during rst_n", error, completed, read_data);
        end
      join_none
      core_reset();
      gap_after_core_reset(140 + random_range(0, 50));

      // rst_n in each pclk cycle of a write
      for (int k = 0; k < 8; k++) reset_during_transfer(1'b0, k);
      stream_sync();
      idle_until(core_rise_edge + 150);
      send_gap(1 << model.frames_log2, 2);
      check_quiet();
      check_all_registers();

      // First transfer after rst_n
      first_transfer(RELEASE_CORE, 1'b0, 1'b0, ADDR_OFFSET, 32'h0);
      first_transfer(RELEASE_CORE, 1'b0, 1'b1, ADDR_OFFSET, 32'(random_range(0, 16'hFFFF)));
      check_all_registers();
      first_transfer(RELEASE_CORE, 1'b0, 1'b1, ADDR_GAIN + 12'h40, 32'(random_range(0, 1023)));
      reg_check(ADDR_GAIN + 12'h40);

      // Frame start at edge 1: the next frame of a gap that was open when rst_n fell
      stream_sync();
      idle_until(core_rise_edge + 150);
      received = reports_received;
      frame_kind = KIND_NOISE;
      make_frame();
      send_frame(0, 1'b1, 1'b0);
      repeat (2) drive_idle();
      make_frame();
      send_frame(1, 1'b0, 1'b0);
      if (!model.gap_open) fail("no gap open before the reset");
      core_reset_before_beat();
      for (int c = 2; c < 4; c++) begin
        make_frame();
        send_frame(c, 1'b0, c == 3);
        repeat (2) drive_idle();
      end
      check_quiet();

      // Gap start at edge 1, then a gap that needs no spacing from it
      core_reset_before_beat();
      send_gap(1, 2);
      repeat (20) drive_idle();
      if (last_edge() < core_rise_edge + FIRST_GAP_EDGE) fail("gap after the ignored gap starts too early");
      send_gap(1, 2);
      check_quiet();
      if (reports_received != received + 1)
        fail($sformatf("%0d reports after beats at edge 1, expected 1", reports_received - received));

      // Gap starts at edges 4 and 5: only the second is dropped
      core_reset_before_beat();
      repeat (3) drive_idle();
      drive_beat({4{next_random()}}, 5'b01100);
      send_gap(1, 2);
      if (model.dropped_gaps != 1) fail($sformatf("model counts %0d dropped gaps, expected 1", model.dropped_gaps));
      check_quiet();
      check_all_registers();
    endtask

    // A reset asserted in pclk cycle k of a write to OFFSET
    task automatic reset_during_transfer(bit apb_side, int k);
      logic [31:0] read_data;
      logic [31:0] new_value;
      logic [31:0] old_value;
      bit error;
      bit completed;
      bit pulse_done;
      new_value = 32'(random_range(0, 16'hFFFF));
      old_value = model.read(ADDR_OFFSET);
      pulse_done = 1'b0;
      while (apb_busy) @(posedge pclk);
      apb_busy = 1'b1;
      @(posedge pclk);
      fork
        begin
          repeat (k) @(posedge pclk);
          #(0.31 * pclk_period);
          if (apb_side) drive_presetn = 1'b0;
          else drive_rst_n = 1'b0;
          #(RESET_NS);
          if (apb_side) drive_presetn = 1'b1;
          else drive_rst_n = 1'b1;
          if (!apb_side) core_rise_edge = posedge_count + 1;
          pulse_done = 1'b1;
        end
      join_none
      #(0.1 * pclk_period);
      apb_transfer(1'b1, ADDR_OFFSET, new_value, read_data, error, completed);
      if (apb_side) begin
        if (completed && error) fail($sformatf("write with presetn in cycle %0d ended in an error", k));
      end else begin
        if (!completed) fail($sformatf("write with rst_n in cycle %0d not completed", k));
        else if (k <= 1 && error !== 1'b1)
          fail($sformatf("write with rst_n asserted before its access phase (cycle %0d) did not fail", k));
      end
      wait (pulse_done);
      wait_pclk(apb_side ? 4 : 3);
      apb_transfer(1'b0, ADDR_OFFSET, 32'h0, read_data, error, completed);
      apb_busy = 1'b0;
      if (!completed || error) begin
        fail($sformatf("first read after reset in cycle %0d: completed %b pslverr %b", k, completed, error));
      end else if (!apb_side) begin
        if (read_data !== 32'h0C00)
          fail($sformatf("OFFSET reads %h after rst_n in cycle %0d, expected the reset value", read_data, k));
      end else if (read_data !== old_value && read_data !== (new_value & 32'hFFFF)) begin
        fail($sformatf("OFFSET reads %h after presetn in cycle %0d, expected %h or %h",
                       read_data, k, old_value, new_value & 32'hFFFF));
      end
      model.write(ADDR_OFFSET, read_data);
      reg_check(ADDR_ID);
    endtask

    task automatic test_reset_apb();
      logic [31:0] read_data;
      bit error;
      bit completed;
      longint pass_start;
      int index;
      logic [31:0] old_gain;
      bit phase_done;
      strict_writes = 1'b0;
      idle_until(core_rise_edge + 148);

      // presetn alone in mid-traffic: the core keeps running
      random_traffic(1);
      phase_done = 1'b0;
      fork
        begin
          while (!model.gap_open) @(posedge clk);
          repeat (random_range(20, 200)) @(posedge clk);
          apb_reset();
          access_after_release(1'b0, ADDR_ID, 32'h0, 6, read_data, error, completed);
          expect_normal_read("ID read at pclk edge 6 after presetn", ADDR_ID, error, completed, read_data);
          phase_done = 1'b1;
        end
        begin
          while (!phase_done) begin
            logic [31:0] value;
            bit err;
            bit done;
            while (apb_busy || !presetn) @(posedge pclk);
            apb_busy = 1'b1;
            wait_pclk(1);
            apb_transfer(1'b0, ADDR_RANK, 32'h0, value, err, done);
            apb_busy = 1'b0;
            if (done && (err || value !== model.read(ADDR_RANK))) fail("read around presetn");
            @(posedge pclk);
          end
        end
      join_none
      stream_sync();
      idle_until(gap_end_edge + GAP_SPACING);
      send_gap(1 << model.frames_log2, 2);
      wait (phase_done);
      stream_sync();
      check_quiet();
      check_all_registers();

      // Both resets, in either order and overlap
      for (int order = 0; order < 2; order++) begin
        random_traffic(1);
        idle_until(gap_end_edge + random_range(0, 400));
        fork
          begin
            if (order == 0) #(17.3);
            core_reset();
          end
          begin
            if (order == 1) #(23.9);
            apb_reset();
          end
        join
        access_after_release(1'b0, ADDR_ID, 32'h0, 6, read_data, error, completed);
        expect_normal_read("ID read after both resets", ADDR_ID, error, completed, read_data);
        gap_after_core_reset(300);
      end

      // First transfer after presetn alone, both at one edge, and each order
      first_transfer(RELEASE_APB, 1'b0, 1'b0, ADDR_OFFSET, 32'h0);
      first_transfer(RELEASE_APB, 1'b0, 1'b1, ADDR_RANK, 32'(random_range(0, 31)));
      check_all_registers();
      for (int kind = RELEASE_BOTH; kind <= RELEASE_CORE_FIRST; kind++) begin
        for (int second = 0; second < (kind == RELEASE_BOTH ? 1 : 2); second++) begin
          first_transfer(kind, 1'(second), 1'b0, ADDR_OFFSET, 32'h0);
          first_transfer(kind, 1'(second), 1'b1, ADDR_OFFSET, 32'(random_range(0, 16'hFFFF)));
          check_all_registers();
        end
      end
      first_transfer(RELEASE_BOTH, 1'b0, 1'b1, ADDR_GAIN + 12'h7C, 32'(random_range(0, 1023)));
      reg_check(ADDR_GAIN + 12'h7C);
      stream_sync();
      idle_until(core_rise_edge + 150);

      // presetn in each pclk cycle of a write
      for (int k = 0; k < 8; k++) reset_during_transfer(1'b1, k);

      // A held write discarded by presetn
      stream_sync();
      random_traffic(1);
      pass_start = gap_end_edge + 16;
      index = int'(model.variance[4][11:7]);
      old_gain = model.read(ADDR_GAIN + 12'(4 * index));
      idle_until(gap_end_edge + 10);
      fork
        begin
          logic [31:0] value;
          bit err;
          bit done;
          while (apb_busy) @(posedge pclk);
          apb_busy = 1'b1;
          wait_pclk(1);
          apb_transfer(1'b1, ADDR_GAIN + 12'(4 * index), old_gain ^ 32'h155, value, err, done);
          if (done) fail("held write completed before presetn");
          apb_busy = 1'b0;
        end
      join_none
      idle_until(gap_end_edge + 90);
      if (last_edge() + 40 > pass_start + WORDS - 1) fail("held write case: presetn comes after the pass");
      apb_reset();
      access_after_release(1'b0, ADDR_ID, 32'h0, 6, read_data, error, completed);
      expect_normal_read("first read after presetn discarded a held write", ADDR_ID, error, completed, read_data);
      stream_sync();
      drain();
      reg_check(ADDR_GAIN + 12'(4 * index));
      gap_after(1 << model.frames_log2, GAP_SPACING, 2);
      check_quiet();
      check_all_registers();
    endtask

    // Mixed random traffic against the model
    task automatic test_random();
      strict_writes = 1'b1;
      idle_until(core_rise_edge + 148);
      backpressure_on = 1'b1;
      fork
        backpressure();
      join_none
      for (int g = 0; g < 8; g++) begin
        bit configured;

        // Configuration, held registers during the previous pass
        configured = 1'b0;
        fork
          begin
            repeat (random_range(20, 120)) @(posedge clk);
            if (random_range(0, 1)) reg_write(ADDR_RANK, 32'(random_range(0, 31)));
            if (random_range(0, 1)) reg_write(ADDR_OFFSET, 32'(random_range(0, 16'h1800)));
            if (random_range(0, 1)) reg_write(ADDR_ALERT_LEVEL, 32'(random_range(0, 12)));
            if (random_range(0, 2) == 0) reg_write(ADDR_FRAMES, 32'(random_range(0, 2)));
            if (random_range(0, 2) == 0) begin
              int index;
              index = random_range(0, 31);
              reg_write(ADDR_GAIN + 12'(4 * index), 32'(random_range(0, 1200)));
            end
            if (random_range(0, 2) == 0) reg_write(ADDR_PROCESS_NOISE, 32'(random_range(0, 12'hFFF)));
            configured = 1'b1;
          end
        join_none
        frame_kind = random_range(0, 4) == 0 ? KIND_EDGES : KIND_NOISE;
        idle_inside_percent = random_range(0, 3) == 0 ? 2 : 0;
        pulses_per_frame = random_range(0, 8);
        if (g > 0 && random_range(0, 3) == 0) begin
          // An early gap is dropped whole
          gap_after(1, random_range(20, 159), 2);
        end

        // A write that lands near a gap start has no defined order with it
        wait (configured);
        stream_sync();
        if (g > 0 && random_range(0, 2) == 0) begin
          idle_until(gap_end_edge + 175);
          reg_write(ADDR_STATUS, 32'(random_range(0, 15)));
          stream_sync();
        end
        if (g == 0) send_gap(1 << model.frames_log2, random_range(0, 2));
        else gap_after(1 << model.frames_log2, GAP_SPACING + random_range(0, 60), random_range(0, 3));
      end
      backpressure_on = 1'b0;
      repeat (800) drive_idle();
      drain();
      check_all_registers();
      for (int i = 0; i < 32; i++) reg_check(ADDR_GAIN + 12'(4 * i));
    endtask


  endclass

  // ---------------------------------------------------------------------------
  // Main

  real watchdog_ns = 500_000.0;

  initial begin
    #(watchdog_ns);
    fail("watchdog expired");
    finish_run();
  end

  kandy_bench bench;

  initial begin
    #0.001;
    bench = new();
    bench.start_up();
    case (test_name)
      "workload": bench.test_workload();
      "edges": bench.test_edges();
      "censor": bench.test_censor();
      "idle": bench.test_idle();
      "frames": bench.test_frames();
      "errors": bench.test_errors();
      "backpressure": bench.test_backpressure();
      "apb": bench.test_apb();
      "reset_core": bench.test_reset_core();
      "reset_apb": bench.test_reset_apb();
      "random": bench.test_random();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
