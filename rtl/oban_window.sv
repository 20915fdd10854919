// Coalescing window: a 4-way, 256-set table of recent hits in eight register files.
module oban_window
  import oban_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        hit_v,
  input  logic [63:0] hit_desc,
  input  logic        hit_keep,
  input  logic        epoch_tick,
  input  logic        win_clear,

  output logic        span_v,
  output logic [63:0] span_desc,
  output logic        win_release,
  output logic        ev_repeat,
  output logic        ev_merge,
  output logic        epoch
);

  localparam int SETS = 256;

  // RANGE COMPARE
  // With d1 the hit's start less the entry's start, a repeat or a merge needs
  // d1 within [-512, 511], and there d2 (hit last less entry last), d3 (hit last
  // less entry start) and d4 (entry last less hit start) are exact over 11 bits.
  // Each difference is reduced to a few flags as soon as it is formed: the start
  // side {near, early, d3 >= -1, d3 <= 255, d3[7:0]} and the last side
  // {late, d4 >= -1, d4 <= 255, d4[7:0]}.
  function automatic logic [11:0] start_side(input logic [13:0] d1, input logic [10:0] d3);
    logic near;
    near = (d1[13:9] == 5'b00000) | (d1[13:9] == 5'b11111);
    return {near, d1[13], ~d3[10] | (&d3), d3[10:8] == 3'd0, d3[7:0]};
  endfunction

  function automatic logic [10:0] last_side(input logic [10:0] d2, input logic [10:0] d4);
    return {~d2[10] & (d2 != 11'd0), ~d4[10] | (&d4), d4[10:8] == 3'd0, d4[7:0]};
  endfunction

  // {repeat, merge, union length less one}
  function automatic logic [9:0] range_flags(
    input logic [11:0] start_flags,
    input logic [10:0] last_flags,
    input logic [7:0]  hit_length
  );
    logic       near;
    logic       early;
    logic       late;
    logic       touches;
    logic       fits;
    logic [7:0] union_length;
    near         = start_flags[11];
    early        = start_flags[10];
    late         = last_flags[10];
    touches      = near & start_flags[9] & last_flags[9];
    fits         = early ? (late | last_flags[8]) : (~late | start_flags[8]);
    union_length = early ? (late ? hit_length : last_flags[7:0]) : start_flags[7:0];
    return {near & ~early & ~late, touches & fits, union_length};
  endfunction

  // EPOCH
  logic epoch_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      epoch_q <= 1'b0;
    end else begin
      epoch_q <= epoch_q ^ epoch_tick;
    end
  end

  assign epoch = epoch_q;

  // Live bits captured at an edge lose the ways that this edge's tick expires
  // (stamped in the other epoch) and all ways on a clear.
  function automatic logic [3:0] surviving(
    input logic [3:0] live,
    input logic [3:0] stamp,
    input logic       tick,
    input logic       clear,
    input logic       current
  );
    return live & ~({4{tick}} & (stamp ^ {4{current}})) & ~{4{clear}};
  endfunction

  // WAY ORDER
  // Six pair bits per set, bit order {23, 13, 12, 03, 02, 01}; a bit is 1 when
  // the lower way of the pair was allocated after the higher one.
  function automatic logic [3:0] oldest_way(input logic [5:0] order);
    logic [3:0] oldest;
    oldest[0] = ~order[0] & ~order[1] & ~order[2];
    oldest[1] =  order[0] & ~order[3] & ~order[4];
    oldest[2] =  order[1] &  order[3] & ~order[5];
    oldest[3] =  order[2] &  order[4] &  order[5];
    return oldest;
  endfunction

  function automatic logic [5:0] make_newest(input logic [5:0] order, input logic [3:0] way);
    logic [5:0] updated;
    updated[0] = way[0] | (~way[1] & order[0]);
    updated[1] = way[0] | (~way[2] & order[1]);
    updated[2] = way[0] | (~way[3] & order[2]);
    updated[3] = way[1] | (~way[2] & order[3]);
    updated[4] = way[1] | (~way[3] & order[4]);
    updated[5] = way[2] | (~way[3] & order[5]);
    return updated;
  endfunction

  function automatic logic [3:0] lowest(input logic [3:0] ways);
    return ways & ~{ways[2:0] | {ways[1:0], 1'b0} | {ways[0], 2'b0}, 1'b0};
  endfunction

  // PIPELINE REGISTERS
  logic        stage2_v;           // cycle 2
  logic [63:0] stage2_desc;
  logic [7:0]  stage2_set;
  logic [13:0] stage2_last;
  logic        stage2_c_key;       // same flow and rule as the hit one ahead
  logic        stage2_c_set;
  logic        stage2_b_key;       // two ahead
  logic        stage2_b_set;
  logic        stage2_a_key;       // three ahead
  logic        stage2_a_set;

  logic             stage3_v;      // cycle 3
  logic [63:0]      stage3_desc;
  logic [7:0]       stage3_set;
  logic [13:0]      stage3_last;
  logic             stage3_c_key;
  logic             stage3_c_set;
  logic [3:0]       pre_key;       // per way, against the entry as the hit one ahead saw it
  logic [3:0][11:0] pre_start_flags;
  logic [3:0][10:0] pre_last_flags;
  logic [3:0][13:0] pre_start;
  logic [3:0][13:0] pre_last;
  logic [11:0]      c_start_flags; // against the range of the hit one ahead
  logic [10:0]      c_last_flags;
  logic [3:0]       pre_live;
  logic [3:0]       pre_stamp;
  logic [5:0]       pre_order;

  logic        bypass1_v;          // cycle 4: written entry and its set state
  logic [7:0]  bypass1_set;
  logic [3:0]  bypass1_way;
  logic [13:0] bypass1_start;
  logic [13:0] bypass1_last;
  logic        bypass1_start_hit;  // the entry starts where its hit starts
  logic        bypass1_last_hit;   // the entry ends where its hit ends
  logic [3:0]  bypass1_live;
  logic [3:0]  bypass1_stamp;
  logic [5:0]  bypass1_order;

  logic        bypass2_v;          // cycle 5: entry only
  logic [3:0]  bypass2_way;
  logic [13:0] bypass2_start;
  logic [13:0] bypass2_last;

  logic        span_v_q;
  logic [63:0] span_q;
  logic        release_q;
  logic        merge_q;

  // SET STATE
  logic [SETS-1:0][3:0] live_bits;
  logic [SETS-1:0][3:0] stamp_bits;
  logic [SETS-1:0][5:0] order_bits;

  // CYCLE 1: HASH, READ ADDRESS, EARLY KEY COMPARES
  logic [19:0] hit_flow;
  logic [7:0]  hit_set;
  logic [13:0] hit_last;
  logic [27:0] hit_key;

  assign hit_flow = hit_desc[FLOW_MSB:FLOW_LSB];
  assign hit_set  = hit_flow[7:0] ^ hit_flow[15:8] ^ {4'b0, hit_flow[19:16]};
  assign hit_last = hit_desc[OFFSET_MSB:OFFSET_LSB] + {6'd0, hit_desc[LENGTH_MSB:LENGTH_LSB]};
  assign hit_key  = {hit_desc[FLOW_MSB:FLOW_LSB+8], hit_desc[RULE_MSB:RULE_LSB]};

  logic stage2_gclk;

  oban_clock_gate u_stage2_gate (
    .clk     (clk),
    .enable  (hit_v),
    .scan_en (scan_en),
    .gclk    (stage2_gclk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage2_v <= 1'b0;
    end else begin
      stage2_v <= hit_v;
    end
  end

  // The hits one, two and three ahead are in cycle 2, cycle 3 and the span
  // register. Within one set the flow's low byte follows from the set and the
  // other flow bits, so the key compares leave it out.
  always_ff @(posedge stage2_gclk) begin
    stage2_desc  <= hit_desc;
    stage2_set   <= hit_set;
    stage2_last  <= hit_last;
    stage2_c_key <= hit_key == {stage2_desc[FLOW_MSB:FLOW_LSB+8], stage2_desc[RULE_MSB:RULE_LSB]};
    stage2_c_set <= hit_set == stage2_set;
    stage2_b_key <= hit_key == {stage3_desc[FLOW_MSB:FLOW_LSB+8], stage3_desc[RULE_MSB:RULE_LSB]};
    stage2_b_set <= hit_set == stage3_set;
    stage2_a_key <= hit_key == {span_q[FLOW_MSB:FLOW_LSB+8], span_q[RULE_MSB:RULE_LSB]};
    stage2_a_set <= hit_set == bypass1_set;
  end

  // WINDOW MACROS
  logic [63:0] read_lo [4];
  logic [63:0] read_hi [4];
  logic [63:0] write_word;

  assign write_word = {6'd0, span_q[FLOW_MSB:RULE_LSB], span_q[OFFSET_MSB:LENGTH_LSB]};

  oban_win_ram u_ram_w0_lo (
    .clk     (clk),
    .scan_en (scan_en),
    .rd_en   (hit_v & ~hit_set[7]),
    .rd_addr (hit_set[6:0]),
    .rd_data (read_lo[0]),
    .wr_en   (bypass1_v & bypass1_way[0] & ~bypass1_set[7]),
    .wr_addr (bypass1_set[6:0]),
    .wr_data (write_word)
  );

  oban_win_ram u_ram_w0_hi (
    .clk     (clk),
    .scan_en (scan_en),
    .rd_en   (hit_v & hit_set[7]),
    .rd_addr (hit_set[6:0]),
    .rd_data (read_hi[0]),
    .wr_en   (bypass1_v & bypass1_way[0] & bypass1_set[7]),
    .wr_addr (bypass1_set[6:0]),
    .wr_data (write_word)
  );

  oban_win_ram u_ram_w1_lo (
    .clk     (clk),
    .scan_en (scan_en),
    .rd_en   (hit_v & ~hit_set[7]),
    .rd_addr (hit_set[6:0]),
    .rd_data (read_lo[1]),
    .wr_en   (bypass1_v & bypass1_way[1] & ~bypass1_set[7]),
    .wr_addr (bypass1_set[6:0]),
    .wr_data (write_word)
  );

  oban_win_ram u_ram_w1_hi (
    .clk     (clk),
    .scan_en (scan_en),
    .rd_en   (hit_v & hit_set[7]),
    .rd_addr (hit_set[6:0]),
    .rd_data (read_hi[1]),
    .wr_en   (bypass1_v & bypass1_way[1] & bypass1_set[7]),
    .wr_addr (bypass1_set[6:0]),
    .wr_data (write_word)
  );

  oban_win_ram u_ram_w2_lo (
    .clk     (clk),
    .scan_en (scan_en),
    .rd_en   (hit_v & ~hit_set[7]),
    .rd_addr (hit_set[6:0]),
    .rd_data (read_lo[2]),
    .wr_en   (bypass1_v & bypass1_way[2] & ~bypass1_set[7]),
    .wr_addr (bypass1_set[6:0]),
    .wr_data (write_word)
  );

  oban_win_ram u_ram_w2_hi (
    .clk     (clk),
    .scan_en (scan_en),
    .rd_en   (hit_v & hit_set[7]),
    .rd_addr (hit_set[6:0]),
    .rd_data (read_hi[2]),
    .wr_en   (bypass1_v & bypass1_way[2] & bypass1_set[7]),
    .wr_addr (bypass1_set[6:0]),
    .wr_data (write_word)
  );

  oban_win_ram u_ram_w3_lo (
    .clk     (clk),
    .scan_en (scan_en),
    .rd_en   (hit_v & ~hit_set[7]),
    .rd_addr (hit_set[6:0]),
    .rd_data (read_lo[3]),
    .wr_en   (bypass1_v & bypass1_way[3] & ~bypass1_set[7]),
    .wr_addr (bypass1_set[6:0]),
    .wr_data (write_word)
  );

  oban_win_ram u_ram_w3_hi (
    .clk     (clk),
    .scan_en (scan_en),
    .rd_en   (hit_v & hit_set[7]),
    .rd_addr (hit_set[6:0]),
    .rd_data (read_hi[3]),
    .wr_en   (bypass1_v & bypass1_way[3] & bypass1_set[7]),
    .wr_addr (bypass1_set[6:0]),
    .wr_data (write_word)
  );

  // CYCLE 2: READ DATA, BYPASS OF THE HITS TWO AND THREE AHEAD, PRECOMPUTE
  // The macro read at the end of cycle 1 misses the writes of the hits two and
  // three ahead, which are in the bypass registers now. The hit one ahead is
  // still in cycle 3, so the range is also compared against that hit's own
  // range here, and cycle 3 picks the result that matches its outcome.
  logic [13:0] hit2_start;
  logic [7:0]  hit2_length;
  logic [27:0] hit2_key;
  logic [11:0] b_start_flags;
  logic [10:0] b_last_flags;
  logic [11:0] a_start_flags;
  logic [10:0] a_last_flags;

  assign hit2_start  = stage2_desc[OFFSET_MSB:OFFSET_LSB];
  assign hit2_length = stage2_desc[LENGTH_MSB:LENGTH_LSB];
  assign hit2_key    = {stage2_desc[FLOW_MSB:FLOW_LSB+8], stage2_desc[RULE_MSB:RULE_LSB]};

  assign b_start_flags = start_side(hit2_start - bypass1_start, stage2_last[10:0] - bypass1_start[10:0]);
  assign b_last_flags  = last_side(stage2_last[10:0] - bypass1_last[10:0], bypass1_last[10:0] - hit2_start[10:0]);
  assign a_start_flags = start_side(hit2_start - bypass2_start, stage2_last[10:0] - bypass2_start[10:0]);
  assign a_last_flags  = last_side(stage2_last[10:0] - bypass2_last[10:0], bypass2_last[10:0] - hit2_start[10:0]);

  logic [3:0]       way_key2;
  logic [3:0][11:0] way_start_flags2;
  logic [3:0][10:0] way_last_flags2;
  logic [3:0][13:0] way_entry_start2;
  logic [3:0][13:0] way_entry_last2;
  logic [11:0]      c_start_flags2;
  logic [10:0]      c_last_flags2;

  assign c_start_flags2 = start_side(hit2_start - stage3_desc[OFFSET_MSB:OFFSET_LSB],
                                     stage2_last[10:0] - stage3_desc[OFFSET_LSB+10:OFFSET_LSB]);
  assign c_last_flags2  = last_side(stage2_last[10:0] - stage3_last[10:0], stage3_last[10:0] - hit2_start[10:0]);

  for (genvar w = 0; w < 4; w++) begin : g_way_read
    logic [63:0] word;
    logic [13:0] word_start;
    logic [7:0]  word_length;
    logic [11:0] word_start_flags;
    logic [10:0] word_last_flags;
    logic        word_key;
    logic        from_b;
    logic        from_a;

    assign word        = stage2_set[7] ? read_hi[w] : read_lo[w];
    assign word_start  = word[21:8];
    assign word_length = word[7:0];

    assign word_start_flags = start_side(hit2_start - word_start, stage2_last[10:0] - word_start[10:0]);
    assign word_last_flags  = last_side(stage2_last[10:0] - word_start[10:0] - {3'd0, word_length},
                                        word_start[10:0] + {3'd0, word_length} - hit2_start[10:0]);

    assign word_key = {word[57:46], word[37:22]} == hit2_key;
    assign from_b   = bypass1_v & stage2_b_set & bypass1_way[w];
    assign from_a   = bypass2_v & stage2_a_set & bypass2_way[w];

    always_comb begin
      if (from_b) begin
        way_key2[w]         = stage2_b_key;
        way_start_flags2[w] = b_start_flags;
        way_last_flags2[w]  = b_last_flags;
        way_entry_start2[w] = bypass1_start;
        way_entry_last2[w]  = bypass1_last;
      end else if (from_a) begin
        way_key2[w]         = stage2_a_key;
        way_start_flags2[w] = a_start_flags;
        way_last_flags2[w]  = a_last_flags;
        way_entry_start2[w] = bypass2_start;
        way_entry_last2[w]  = bypass2_last;
      end else begin
        way_key2[w]         = word_key;
        way_start_flags2[w] = word_start_flags;
        way_last_flags2[w]  = word_last_flags;
        way_entry_start2[w] = word_start;
        way_entry_last2[w]  = word_start + {6'd0, word_length};
      end
    end
  end

  // Set state: the hit two ahead may have written this set after the flops were read.
  logic       state2_from_b;
  logic [3:0] state2_live;
  logic [3:0] state2_stamp;
  logic [5:0] state2_order;

  assign state2_from_b = bypass1_v & stage2_b_set;
  assign state2_live   = state2_from_b ? bypass1_live : live_bits[stage2_set];
  assign state2_stamp  = state2_from_b ? bypass1_stamp : stamp_bits[stage2_set];
  assign state2_order  = state2_from_b ? bypass1_order : order_bits[stage2_set];

  logic stage2_active;
  logic stage3_gclk;

  assign stage2_active = stage2_v & hit_keep;

  oban_clock_gate u_stage3_gate (
    .clk     (clk),
    .enable  (stage2_active),
    .scan_en (scan_en),
    .gclk    (stage3_gclk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage3_v <= 1'b0;
    end else begin
      stage3_v <= stage2_active;
    end
  end

  always_ff @(posedge stage3_gclk) begin
    stage3_desc     <= stage2_desc;
    stage3_set      <= stage2_set;
    stage3_last     <= stage2_last;
    stage3_c_key    <= stage2_c_key;
    stage3_c_set    <= stage2_c_set;
    c_start_flags   <= c_start_flags2;
    c_last_flags    <= c_last_flags2;
    pre_key         <= way_key2;
    pre_start_flags <= way_start_flags2;
    pre_last_flags  <= way_last_flags2;
    pre_start       <= way_entry_start2;
    pre_last        <= way_entry_last2;
    pre_live        <= surviving(state2_live, state2_stamp, epoch_tick, win_clear, epoch_q);
    pre_stamp       <= state2_stamp;
    pre_order       <= state2_order;
  end

  // CYCLE 3: BYPASS OF THE HIT ONE AHEAD, DECISION, UNION
  // This is the window loop. When the hit one ahead wrote a way of this set,
  // that entry is its own range or its union with the entry of that way, so
  // each side of the compare is taken from cycle 2's results against the hit
  // one ahead or against that way. The loop holds no adder: the first bypass
  // register's way and side bits select flags, then the way select.
  logic [13:0] hit3_start;
  logic [7:0]  hit3_length;
  logic [11:0] selected_start_flags;
  logic [10:0] selected_last_flags;
  logic [11:0] c_way_start_flags;
  logic [10:0] c_way_last_flags;
  logic [9:0]  c_result;
  logic        state3_from_c;
  logic [3:0]  live;
  logic [3:0]  stamp;
  logic [5:0]  order;
  logic [3:0]  from_c;
  logic [3:0]  repeat_ways;
  logic [3:0]  merge_ways;
  logic [3:0]  way_early;
  logic [3:0]  way_late;
  logic [13:0] way_start  [4];
  logic [13:0] way_last   [4];
  logic [7:0]  way_length [4];

  assign hit3_start  = stage3_desc[OFFSET_MSB:OFFSET_LSB];
  assign hit3_length = stage3_desc[LENGTH_MSB:LENGTH_LSB];

  always_comb begin
    selected_start_flags = '0;
    selected_last_flags  = '0;
    for (int w = 0; w < 4; w++) begin
      selected_start_flags = selected_start_flags | ({12{bypass1_way[w]}} & pre_start_flags[w]);
      selected_last_flags  = selected_last_flags | ({11{bypass1_way[w]}} & pre_last_flags[w]);
    end
  end

  assign c_way_start_flags = bypass1_start_hit ? c_start_flags : selected_start_flags;
  assign c_way_last_flags  = bypass1_last_hit ? c_last_flags : selected_last_flags;
  assign c_result          = range_flags(c_way_start_flags, c_way_last_flags, hit3_length);

  assign state3_from_c = bypass1_v & stage3_c_set;
  assign live          = state3_from_c ? bypass1_live : pre_live;
  assign stamp         = state3_from_c ? bypass1_stamp : pre_stamp;
  assign order         = state3_from_c ? bypass1_order : pre_order;

  for (genvar w = 0; w < 4; w++) begin : g_way_decide
    logic [9:0]  result;
    logic [13:0] entry_start;
    logic [13:0] entry_last;

    assign from_c[w]      = state3_from_c & bypass1_way[w];
    assign result         = range_flags(pre_start_flags[w], pre_last_flags[w], hit3_length);
    assign repeat_ways[w] = live[w] & (from_c[w] ? (stage3_c_key & c_result[9]) : (pre_key[w] & result[9]));
    assign merge_ways[w]  = live[w] & (from_c[w] ? (stage3_c_key & c_result[8]) : (pre_key[w] & result[8]));
    assign way_early[w]   = from_c[w] ? c_way_start_flags[10] : pre_start_flags[w][10];
    assign way_late[w]    = from_c[w] ? c_way_last_flags[10] : pre_last_flags[w][10];
    assign entry_start    = from_c[w] ? bypass1_start : pre_start[w];
    assign entry_last     = from_c[w] ? bypass1_last : pre_last[w];
    assign way_start[w]   = way_early[w] ? hit3_start : entry_start;
    assign way_last[w]    = way_late[w] ? stage3_last : entry_last;
    assign way_length[w]  = from_c[w] ? c_result[7:0] : result[7:0];
  end

  logic        is_repeat;
  logic        is_merge;
  logic [3:0]  merge_way;
  logic [3:0]  alloc_way;
  logic [3:0]  chosen_way;
  logic [13:0] merged_start;
  logic [13:0] merged_last;
  logic [7:0]  merged_length;
  logic [13:0] new_start;
  logic [13:0] new_last;
  logic [7:0]  new_length;
  logic        new_start_hit;
  logic        new_last_hit;
  logic        writes;
  logic [3:0]  new_stamp;

  assign is_repeat  = |repeat_ways;
  assign is_merge   = ~is_repeat & (|merge_ways);
  assign merge_way  = lowest(merge_ways);
  assign alloc_way  = (&live) ? oldest_way(order) : lowest(~live);
  assign chosen_way = is_merge ? merge_way : alloc_way;

  always_comb begin
    merged_start  = '0;
    merged_last   = '0;
    merged_length = '0;
    for (int w = 0; w < 4; w++) begin
      merged_start  = merged_start | ({14{merge_way[w]}} & way_start[w]);
      merged_last   = merged_last | ({14{merge_way[w]}} & way_last[w]);
      merged_length = merged_length | ({8{merge_way[w]}} & way_length[w]);
    end
  end

  assign new_start     = is_merge ? merged_start : hit3_start;
  assign new_last      = is_merge ? merged_last : stage3_last;
  assign new_length    = is_merge ? merged_length : hit3_length;
  assign new_start_hit = ~is_merge | (|(merge_way & way_early));
  assign new_last_hit  = ~is_merge | (|(merge_way & way_late));
  assign writes        = stage3_v & ~is_repeat;
  assign new_stamp     = (chosen_way & {4{epoch_q}}) | (~chosen_way & stamp);

  // FIRST BYPASS REGISTER AND SPAN
  logic bypass1_gclk;

  oban_clock_gate u_bypass1_gate (
    .clk     (clk),
    .enable  (stage3_v),
    .scan_en (scan_en),
    .gclk    (bypass1_gclk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bypass1_v <= 1'b0;
      span_v_q  <= 1'b0;
      release_q <= 1'b0;
      merge_q   <= 1'b0;
    end else begin
      bypass1_v <= writes;
      span_v_q  <= writes;
      release_q <= stage3_v & is_repeat;
      merge_q   <= stage3_v & is_merge;
    end
  end

  always_ff @(posedge bypass1_gclk) begin
    bypass1_set       <= stage3_set;
    bypass1_way       <= chosen_way;
    bypass1_last      <= new_last;
    bypass1_start_hit <= new_start_hit;
    bypass1_last_hit  <= new_last_hit;
    bypass1_live      <= surviving(live | chosen_way, new_stamp, epoch_tick, win_clear, epoch_q);
    bypass1_stamp     <= new_stamp;
    bypass1_order     <= is_merge ? order : make_newest(order, alloc_way);
    span_q            <= {stage3_desc[FLOW_MSB:GROUP_LSB], new_start, new_length};
  end

  // The span register holds the entry's start for the bypass too.
  assign bypass1_start = span_q[OFFSET_MSB:OFFSET_LSB];
  assign span_v        = span_v_q;
  assign span_desc     = span_q;
  assign win_release   = release_q;
  assign ev_repeat     = release_q;
  assign ev_merge      = merge_q;

  // SECOND BYPASS REGISTER
  logic bypass2_gclk;

  oban_clock_gate u_bypass2_gate (
    .clk     (clk),
    .enable  (bypass1_v),
    .scan_en (scan_en),
    .gclk    (bypass2_gclk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bypass2_v <= 1'b0;
    end else begin
      bypass2_v <= bypass1_v;
    end
  end

  always_ff @(posedge bypass2_gclk) begin
    bypass2_way   <= bypass1_way;
    bypass2_start <= bypass1_start;
    bypass2_last  <= bypass1_last;
  end

  // CYCLE 4: SET STATE UPDATE
  // The first bypass register writes its set's state. Every live bit is
  // cleared by reset, the clear pulse and the tick of the other epoch.
  for (genvar s = 0; s < SETS; s++) begin : g_set
    logic       written;
    logic       state_gclk;
    logic [3:0] live_q;
    logic [3:0] stamp_q;
    logic [5:0] order_q;

    assign written = bypass1_v & (bypass1_set == 8'(s));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        live_q <= 4'd0;
      end else if (written) begin
        live_q <= surviving(bypass1_live, bypass1_stamp, epoch_tick, win_clear, epoch_q);
      end else begin
        live_q <= surviving(live_q, stamp_q, epoch_tick, win_clear, epoch_q);
      end
    end

    oban_clock_gate u_state_gate (
      .clk     (clk),
      .enable  (written),
      .scan_en (scan_en),
      .gclk    (state_gclk)
    );

    always_ff @(posedge state_gclk) begin
      stamp_q <= bypass1_stamp;
      order_q <= bypass1_order;
    end

    assign live_bits[s]  = live_q;
    assign stamp_bits[s] = stamp_q;
    assign order_bits[s] = order_q;
  end

endmodule
