// Order-statistic noise estimator. Beats are kept in a 16-beat window buffer, and a group
// counter takes one group of four cells a cycle once the last beat of its span is in. Every
// pair of codes that meets in one of the group's four windows is compared once, each
// reference counts the references below it, and the one whose count equals the gap's rank
// gives the noise code. Near the frame edges a reference outside the frame is replaced by its
// mirror across the cell, which only changes which comparison results feed the counts.
module kandy_os_estimator #(
  parameter int REF_BINS = 16
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic [4:0]  gap_rank,
  input  logic        bin_valid,
  input  logic [6:0]  bin_beat,
  input  logic [63:0] bin_code,
  input  logic [95:0] bin_power,
  output logic        noise_valid,
  output logic [6:0]  noise_group,
  output logic [63:0] noise_code,
  output logic [63:0] cell_code,
  output logic [95:0] cell_power
);

  localparam int HALF = REF_BINS / 2;
  localparam int REACH = HALF + 2;
  localparam int AHEAD = (REACH + 3) / 4;
  localparam int BEHIND = (REACH + 3) / 4;
  localparam int SPAN = REF_BINS + 8;
  localparam int SLOT_BITS = 9;

  // Window position p of lane k: p < HALF are the left references from the farthest in,
  // the rest the right references from the nearest out. Span position s is bin 4g - REACH + s.
  function automatic int distance_of(input int position);
    if (position < HALF)
      distance_of = REACH - position;
    else
      distance_of = position - HALF + 3;
  endfunction

  function automatic int span_of(input int lane, input int position);
    if (position < HALF)
      span_of = lane + position;
    else
      span_of = lane + position + 5;
  endfunction

  function automatic int beat_offset_of(input int span);
    beat_offset_of = (span - REACH + 4 * BEHIND) / 4 - BEHIND;
  endfunction

  function automatic int lane_of(input int span);
    lane_of = (span - REACH + 4 * BEHIND) % 4;
  endfunction

  // Number of edge groups for which a position is folded: on the low side group g folds
  // when 4g + lane < distance, on the high side when 4g + lane + distance > 511.
  function automatic int fold_depth(input int lane, input int position);
    if (position < HALF) begin
      if (distance_of(position) > lane)
        fold_depth = (distance_of(position) - lane + 3) / 4;
      else
        fold_depth = 0;
    end else begin
      fold_depth = 127 - (511 - lane - distance_of(position)) / 4;
    end
  endfunction

  // pairs of span positions that meet in some window
  function automatic logic [SPAN*SPAN-1:0] meeting_pairs();
    logic [SPAN*SPAN-1:0] meets;
    meets = '0;
    for (int lane = 0; lane < 4; lane = lane + 1)
      for (int position = 0; position < REF_BINS; position = position + 1)
        for (int other = 0; other < REF_BINS; other = other + 1)
          if (span_of(lane, position) < span_of(lane, other))
            meets[span_of(lane, position) * SPAN + span_of(lane, other)] = 1'b1;
    meeting_pairs = meets;
  endfunction

  localparam logic [SPAN*SPAN-1:0] MEETS = meeting_pairs();

  function automatic int pair_count();
    pair_count = 0;
    for (int index = 0; index < SPAN * SPAN; index = index + 1)
      if (MEETS[index])
        pair_count = pair_count + 1;
  endfunction

  // comparators are numbered in row order
  function automatic logic [SPAN*SLOT_BITS-1:0] row_starts();
    logic [SPAN*SLOT_BITS-1:0] starts;
    int count;
    count = 0;
    for (int row = 0; row < SPAN; row = row + 1) begin
      starts[row*SLOT_BITS +: SLOT_BITS] = SLOT_BITS'(count);
      for (int column = 0; column < SPAN; column = column + 1)
        if (MEETS[row*SPAN+column])
          count = count + 1;
    end
    row_starts = starts;
  endfunction

  localparam int PAIRS = pair_count();
  localparam logic [SPAN*SLOT_BITS-1:0] ROW_STARTS = row_starts();

  function automatic int slot_of(input int first, input int second);
    int row;
    int column;
    row = first < second ? first : second;
    column = first < second ? second : first;
    slot_of = int'(ROW_STARTS[row*SLOT_BITS +: SLOT_BITS]);
    for (int index = row + 1; index < column; index = index + 1)
      if (MEETS[row*SPAN+index])
        slot_of = slot_of + 1;
  endfunction

  function automatic logic [4:0] count_ones(input logic [23:0] bits);
    logic [15:0] triple;
    logic [11:0] sextet;
    logic [7:0]  dozen;
    for (int index = 0; index < 8; index = index + 1)
      triple[2*index +: 2] = {1'b0, bits[3*index]} + {1'b0, bits[3*index+1]} + {1'b0, bits[3*index+2]};
    for (int index = 0; index < 4; index = index + 1)
      sextet[3*index +: 3] = {1'b0, triple[4*index +: 2]} + {1'b0, triple[4*index+2 +: 2]};
    for (int index = 0; index < 2; index = index + 1)
      dozen[4*index +: 4] = {1'b0, sextet[6*index +: 3]} + {1'b0, sextet[6*index+3 +: 3]};
    count_ones = {1'b0, dozen[3:0]} + {1'b0, dozen[7:4]};
  endfunction

  function automatic logic [REF_BINS-1:0] reversed(input logic [REF_BINS-1:0] bits);
    for (int index = 0; index < REF_BINS; index = index + 1)
      reversed[index] = bits[REF_BINS-1-index];
  endfunction

  // clock gate
  logic gated_clk;
  logic gate_enable;
  logic done_q;
  logic read_valid_q;
  logic valid4_q;
  logic valid5_q;
  logic valid6_q;

  assign gate_enable = reset | bin_valid | ~done_q | read_valid_q | valid4_q | valid5_q | valid6_q;

  kandy_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (gate_enable),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // window buffer and power store
  logic [16*64-1:0] window_code_q;
  logic [8*96-1:0]  power_store_q;

  always_ff @(posedge gated_clk) begin
    for (int slot = 0; slot < 16; slot = slot + 1)
      if (bin_valid && bin_beat[3:0] == 4'(slot))
        window_code_q[64*slot +: 64] <= bin_code;
    for (int slot = 0; slot < 8; slot = slot + 1)
      if (bin_valid && bin_beat[2:0] == 3'(slot))
        power_store_q[96*slot +: 96] <= bin_power;
  end

  // group counter
  logic [7:0]  input_beats_q;
  logic [7:0]  input_beats_d;
  logic        draining_q;
  logic        draining_d;
  logic        done_d;
  logic [6:0]  queued_q;
  logic [6:0]  queued_d;
  logic        read_valid_d;
  logic [6:0]  read_group_d;
  logic [6:0]  read_group_q;
  logic [(BEHIND+AHEAD+1)*16-1:0] read_slot_q;

  always_comb begin
    input_beats_d = input_beats_q;
    draining_d = draining_q;
    done_d = done_q;
    queued_d = queued_q;

    if (bin_valid) begin
      input_beats_d = {1'b0, bin_beat} + 8'd1;
      if (bin_beat == 7'd0 && !draining_q) begin
        if (!done_q && input_beats_q == 8'd128) begin
          draining_d = 1'b1;
        end else begin
          // a new frame replaces an idle or a truncated one
          done_d = 1'b0;
          queued_d = 7'd0;
        end
      end
    end

    read_valid_d = !done_d && (draining_d || input_beats_d == 8'd128 || input_beats_d > {1'b0, queued_d} + 8'(AHEAD));
    read_group_d = queued_d;
    if (read_valid_d) begin
      if (queued_d == 7'd127) begin
        if (draining_d) begin
          draining_d = 1'b0;
          queued_d = 7'd0;
        end else begin
          done_d = 1'b1;
        end
      end else begin
        queued_d = queued_d + 7'd1;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      input_beats_q <= 8'd0;
      draining_q <= 1'b0;
      done_q <= 1'b1;
      queued_q <= 7'd0;
      read_valid_q <= 1'b0;
    end else begin
      input_beats_q <= input_beats_d;
      draining_q <= draining_d;
      done_q <= done_d;
      queued_q <= queued_d;
      read_valid_q <= read_valid_d;
    end
    read_group_q <= read_group_d;
    for (int offset = -BEHIND; offset <= AHEAD; offset = offset + 1)
      read_slot_q[16*(offset+BEHIND) +: 16] <= 16'd1 << (read_group_d[3:0] + 4'(offset));
  end

  // The buffer holds 16 beats and a group reads 2 * BEHIND + 1 of them, so a write may only
  // replace beat n - 16 (or, while the previous frame drains, its beat 112 + n) once every
  // group that reads it has been read. The power store replaces beat n - 8 the same way.
  always @(posedge gated_clk) begin
    if (!reset && bin_valid && !done_q) begin
      if (draining_q || (bin_beat == 7'd0 && input_beats_q == 8'd128)) begin
        assert (8'd112 + 8'(bin_beat[3:0]) + 8'(BEHIND) < {1'b0, queued_q});
        assert (8'd120 + 8'(bin_beat[2:0]) < {1'b0, queued_q});
      end else if (bin_beat != 7'd0) begin
        assert (bin_beat < 7'd16 || {1'b0, bin_beat} + 8'(BEHIND) < {1'b0, queued_q} + 8'd16);
        assert (bin_beat < 7'd8 || {1'b0, bin_beat} < {1'b0, queued_q} + 8'd8);
      end
    end
  end

  // Read: one code per span position, from slot (group + offset) mod 16. Each beat offset
  // has its own copy of the one-hot slot select to keep the fanout of the select flops low.
  logic [SPAN*16-1:0] span_code;
  logic [95:0]        read_power;

  for (genvar span = 0; span < SPAN; span = span + 1) begin : gen_read
    localparam int OFFSET = beat_offset_of(span);
    localparam int LANE = lane_of(span);
    logic [15:0] code;

    always_comb begin
      code = '0;
      for (int slot = 0; slot < 16; slot = slot + 1)
        code = code | ({16{read_slot_q[16*(OFFSET+BEHIND)+slot]}} & window_code_q[64*slot+16*LANE +: 16]);
    end

    assign span_code[16*span +: 16] = code;
  end

  always_comb begin
    read_power = '0;
    for (int slot = 0; slot < 8; slot = slot + 1)
      read_power = read_power | ({96{read_slot_q[16*BEHIND+slot] | read_slot_q[16*BEHIND+slot+8]}} & power_store_q[96*slot +: 96]);
  end

  // Compare. Bit (row, column) of the matrix is set when span position column sits below
  // row, the lower position counting as smaller among equal codes. Only pairs that meet in
  // a window have a comparator, so the other entries are left empty.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [SPAN*SPAN-1:0] below4;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [PAIRS-1:0]     compare_d;
  logic [PAIRS-1:0]     compare4_q;

  for (genvar first = 0; first < SPAN; first = first + 1) begin : gen_compare_row
    for (genvar second = first + 1; second < SPAN; second = second + 1) begin : gen_compare_column
      if (MEETS[first*SPAN+second]) begin : gen_pair
        localparam int SLOT = slot_of(first, second);
        assign compare_d[SLOT] = span_code[16*first +: 16] <= span_code[16*second +: 16];
        assign below4[second*SPAN+first] = compare4_q[SLOT];
        assign below4[first*SPAN+second] = ~compare4_q[SLOT];
      end
    end
  end

  for (genvar span = 0; span < SPAN; span = span + 1) begin : gen_diagonal
    if (span != REACH + 1 && span != REACH + 2) begin : gen_window
      assign below4[span*SPAN+span] = 1'b0;
    end
  end

  // edge groups: edge_low[t-1] is group < t, edge_high[t-1] is group > 127 - t
  logic [BEHIND-1:0] edge_low_d;
  logic [AHEAD-1:0]  edge_high_d;

  for (genvar depth = 1; depth <= BEHIND; depth = depth + 1) begin : gen_edge_low
    assign edge_low_d[depth-1] = read_group_q < 7'(depth);
  end

  for (genvar depth = 1; depth <= AHEAD; depth = depth + 1) begin : gen_edge_high
    assign edge_high_d[depth-1] = read_group_q > 7'(127 - depth);
  end

  logic [SPAN*16-1:0] code4_q;
  logic [95:0]        power4_q;
  logic [6:0]         group4_q;
  logic [BEHIND-1:0]  edge_low4_q;
  logic [AHEAD-1:0]   edge_high4_q;

  always_ff @(posedge gated_clk) begin
    if (reset)
      valid4_q <= 1'b0;
    else
      valid4_q <= read_valid_q;
    compare4_q <= compare_d;
    code4_q <= span_code;
    power4_q <= read_power;
    group4_q <= read_group_q;
    edge_low4_q <= edge_low_d;
    edge_high4_q <= edge_high_d;
  end

  // fold flags per lane and window position, for the rank and select stages
  logic [4*REF_BINS-1:0] fold4;
  logic [4*REF_BINS-1:0] fold5;
  logic [BEHIND-1:0]     edge_low5_q;
  logic [AHEAD-1:0]      edge_high5_q;

  for (genvar lane = 0; lane < 4; lane = lane + 1) begin : gen_fold_lane
    for (genvar position = 0; position < REF_BINS; position = position + 1) begin : gen_fold_position
      localparam int DEPTH = fold_depth(lane, position);
      if (DEPTH == 0) begin : gen_never
        assign fold4[lane*REF_BINS+position] = 1'b0;
        assign fold5[lane*REF_BINS+position] = 1'b0;
      end else if (position < HALF) begin : gen_low
        assign fold4[lane*REF_BINS+position] = edge_low4_q[DEPTH-1];
        assign fold5[lane*REF_BINS+position] = edge_low5_q[DEPTH-1];
      end else begin : gen_high
        assign fold4[lane*REF_BINS+position] = edge_high4_q[DEPTH-1];
        assign fold5[lane*REF_BINS+position] = edge_high5_q[DEPTH-1];
      end
    end
  end

  // rank count and selection
  logic [4*REF_BINS*5-1:0]  rank_d;
  logic [4*REF_BINS*5-1:0]  rank5_q;
  logic [SPAN*16-1:0]       code5_q;
  logic [4*REF_BINS*16-1:0] choice;

  for (genvar lane = 0; lane < 4; lane = lane + 1) begin : gen_rank_lane
    logic [REF_BINS-1:0] folded;
    assign folded = fold4[lane*REF_BINS +: REF_BINS];

    for (genvar position = 0; position < REF_BINS; position = position + 1) begin : gen_rank_position
      localparam int REFERENCE = lane * REF_BINS + position;
      localparam int SELF = span_of(lane, position);
      localparam int TWIN = span_of(lane, REF_BINS - 1 - position);
      localparam logic [REF_BINS-1:0] MIRROR = REF_BINS'(1) << (REF_BINS - 1 - position);
      logic [REF_BINS-1:0] self_row;
      logic [REF_BINS-1:0] twin_row;
      logic [REF_BINS-1:0] below;

      // A folded reference takes its twin's row, and a folded other its twin's column, which
      // is the row reversed. The matrix has no entry for a folded other whose twin is this
      // reference, so the mirror bit counts that copy, which sits directly below its twin.
      assign self_row = {below4[SELF*SPAN+lane+HALF+5 +: HALF], below4[SELF*SPAN+lane +: HALF]};
      assign twin_row = {below4[TWIN*SPAN+lane+HALF+5 +: HALF], below4[TWIN*SPAN+lane +: HALF]};
      assign below = fold4[REFERENCE] ? ((folded & reversed(twin_row)) | (~folded & twin_row))
                                      : ((folded & reversed(self_row)) | (~folded & self_row) | (folded & MIRROR));
      assign rank_d[5*REFERENCE +: 5] = count_ones({{(24 - REF_BINS){1'b0}}, below});

      logic        match;
      logic [15:0] code;
      assign match = rank5_q[5*REFERENCE +: 5] == gap_rank;
      assign code = fold5[REFERENCE] ? code5_q[16*TWIN +: 16] : code5_q[16*SELF +: 16];
      assign choice[16*REFERENCE +: 16] = {16{match}} & code;
    end
  end

  logic [95:0] power5_q;
  logic [6:0]  group5_q;

  always_ff @(posedge gated_clk) begin
    if (reset)
      valid5_q <= 1'b0;
    else
      valid5_q <= valid4_q;
    rank5_q <= rank_d;
    code5_q <= code4_q;
    power5_q <= power4_q;
    group5_q <= group4_q;
    edge_low5_q <= edge_low4_q;
    edge_high5_q <= edge_high4_q;
  end

  // ranks form a permutation, so exactly one reference per lane matches
  logic [63:0] noise_d;
  logic [63:0] cell_d;

  always_comb begin
    noise_d = '0;
    for (int lane = 0; lane < 4; lane = lane + 1) begin
      for (int position = 0; position < REF_BINS; position = position + 1)
        noise_d[lane*16 +: 16] = noise_d[lane*16 +: 16] | choice[16*(lane*REF_BINS+position) +: 16];
      cell_d[lane*16 +: 16] = code5_q[16*(REACH+lane) +: 16];
    end
  end

  always_ff @(posedge gated_clk) begin
    if (reset)
      valid6_q <= 1'b0;
    else
      valid6_q <= valid5_q;
    noise_code <= noise_d;
    cell_code <= cell_d;
    cell_power <= power5_q;
    noise_group <= group5_q;
  end

  assign noise_valid = valid6_q;

endmodule
