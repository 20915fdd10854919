// Dispatch queue with widening, group and engine accounting, and the pick.
module oban_scheduler
  import oban_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  input  logic                        span_v,
  input  logic [63:0]                 span_desc,

  input  logic [ENGINES-1:0]          crd_return,

  input  logic                        free_v,
  input  logic [TAG_BITS-1:0]         free_tag,
  output logic                        alloc_v,
  output logic [TAG_BITS-1:0]         alloc_tag,
  output logic [63:0]                 alloc_desc,
  output logic                        widen_v,
  output logic [TAG_BITS-1:0]         widen_tag,
  output logic [63:0]                 widen_desc,
  output logic [TAGS-1:0]             flush_tags,
  output logic                        pick_v,
  output logic [TAG_BITS-1:0]         pick_tag,
  input  logic                        done_v,
  input  logic [5:0]                  done_group,

  output logic                        grant_v,
  output logic [TAG_BITS-1:0]         grant_tag,
  output logic [2:0]                  grant_engine,
  output logic [63:0]                 grant_desc,
  input  logic                        grant_ready,

  input  logic [6*GROUPS-1:0]         group_limit,
  input  logic [ENGINES-1:0]          engine_enable,
  input  logic                        credit_wr,
  input  logic [2:0]                  credit_wr_engine,
  input  logic [3:0]                  credit_wr_value,
  output logic [4*ENGINES-1:0]        credits,
  output logic [6*GROUPS-1:0]         outstanding,
  output logic [5:0]                  queued,

  output logic [5:0]                  q_release,
  output logic [5:0]                  t_release,
  output logic                        ev_widen,
  output logic [5:0]                  ev_flush
);

  localparam int DEPTH     = QUEUE_DEPTH;
  localparam int INDEX_BITS = (DEPTH > 16) ? 5 : 4;         // depth is 16 to 32
  localparam int KEY_BITS  = 64 - OFFSET_MSB - 1;           // flow, rule, group
  localparam int SPAN_BITS = OFFSET_MSB + 1;                // offset, length
  localparam int WORD_BITS = KEY_BITS + SPAN_BITS + TAG_BITS;

  // SPAN FIELDS
  logic [19:0] span_flow;
  logic [15:0] span_rule;
  logic [5:0]  span_group;
  logic [13:0] span_offset;
  logic [7:0]  span_length;

  assign span_flow   = span_desc[FLOW_MSB:FLOW_LSB];
  assign span_rule   = span_desc[RULE_MSB:RULE_LSB];
  assign span_group  = span_desc[GROUP_MSB:GROUP_LSB];
  assign span_offset = span_desc[OFFSET_MSB:OFFSET_LSB];
  assign span_length = span_desc[LENGTH_MSB:LENGTH_LSB];

  // QUEUE STATE
  logic [DEPTH-1:0]         entry_valid;
  logic [KEY_BITS-1:0]      entry_key [DEPTH];
  logic [SPAN_BITS-1:0]     entry_span [DEPTH];
  logic [TAG_BITS-1:0]      entry_tag [DEPTH];
  logic [DEPTH*DEPTH-1:0]   older;                // bit i*DEPTH+j: entry i is older than entry j
  logic [DEPTH*DEPTH-1:0]   same;                 // bit i*DEPTH+j: entries i and j have the same group

  logic [DEPTH-1:0] free_entry;
  logic [DEPTH-1:0] take;
  logic [DEPTH-1:0] match;
  logic [DEPTH-1:0] match_oldest;
  logic [DEPTH-1:0] eligible;
  logic [DEPTH-1:0] span_hit;
  logic [DEPTH-1:0] repick;
  logic [DEPTH-1:0] pick_sel;
  logic [DEPTH-1:0] pick_hit;
  logic [DEPTH-1:0] flushable;
  logic [DEPTH-1:0] flush;
  logic             flush_any;
  logic             span_closed;
  logic             span_live;
  logic             span_drop;
  logic             widen_any;
  logic             pick_match;
  logic             fire;

  // GROUP STATE
  logic [5:0]        group_count [GROUPS];
  logic [5:0]        group_next [GROUPS];
  logic [2:0]        group_status [GROUPS];   // limit is 0, room after one more pick, room
  logic [2:0]        span_status;
  logic [2:0]        grant_status;
  logic [2:0]        done_status;
  logic [2:0]        refresh_status;
  logic              refresh_v;
  logic [5:0]        refresh_group;
  logic [INDEX_BITS-1:0] refresh_index;

  // GRANT REGISTERS
  logic                grant_clk;
  logic [5:0]          grant_group;
  logic [WORD_BITS-1:0] pick_word;
  logic [2:0]          pick_engine;

  assign grant_group = grant_desc[GROUP_MSB:GROUP_LSB];

  // GROUP HEADROOM
  // The counts move one cycle after a pick (from the grant register) and one cycle after done_v. The status is for
  // the next cycle, so only the pick made in this cycle is left for the pick logic to correct.
  // A limit above 32 needs no clamp: a pick needs a queued span, which holds one of the 32 tags.
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      logic [5:0] limit;
      logic [6:0] after_one;
      limit = group_limit[6*g +: 6];
      group_next[g] = group_count[g];
      if (grant_v && grant_group == 6'(g)) begin
        group_next[g] = group_next[g] + 6'd1;
      end
      if (done_v && done_group == 6'(g)) begin
        group_next[g] = group_next[g] - 6'd1;
      end
      after_one = {1'b0, group_next[g]} + 7'd1;
      group_status[g][0] = group_next[g] < limit;
      group_status[g][1] = after_one < {1'b0, limit};
      group_status[g][2] = limit == 6'd0;
    end
  end

  always_ff @(posedge clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      if (!rst_n) begin
        group_count[g] <= 6'd0;
      end else begin
        group_count[g] <= group_next[g];
      end
    end
  end

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      outstanding[6*g +: 6] = group_count[g];
    end
  end

  // Each entry keeps the status of its group. Every update is sent to all entries of the group, so they always
  // agree: the groups of the arriving span, of the grant and of done_v, and one refreshed entry's group per cycle,
  // which carries a limit write to the queue within QUEUE_DEPTH cycles.
  assign span_status    = group_status[span_group];
  assign grant_status   = group_status[grant_group];
  assign done_status    = group_status[done_group];
  assign refresh_v      = entry_valid[refresh_index];
  assign refresh_group  = entry_key[refresh_index][5:0];
  assign refresh_status = group_status[refresh_group];

  always_ff @(posedge clk) begin
    if (!rst_n || refresh_index == INDEX_BITS'(DEPTH - 1)) begin
      refresh_index <= '0;
    end else begin
      refresh_index <= refresh_index + 1'b1;
    end
  end

  // ARRIVAL
  assign span_closed = span_status[2];
  assign span_drop   = span_v & span_closed;
  assign span_live   = span_v & ~span_closed;

  // Lowest free entry. The entry is written whenever a span arrives, because an entry that stays invalid holds
  // nothing, and that keeps the late widen decision out of the clock gate enables.
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      logic [DEPTH-1:0] below;
      below = DEPTH'((64'd1 << i) - 64'd1);
      free_entry[i] = ~entry_valid[i] & ~|(~entry_valid & below);
    end
  end

  assign take = {DEPTH{span_v}} & free_entry;

  // ENTRIES
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic                 key_clk;
    logic                 span_clk;
    logic [KEY_BITS-1:0]  key_q;
    logic [TAG_BITS-1:0]  tag_q;
    logic [SPAN_BITS-1:0] span_q;
    logic [13:0]          offset;
    logic [7:0]           length;
    logic                 same_key;
    logic [5:0]           offset_up;        // entry offset bits 13:8, plus and minus one
    logic [5:0]           offset_down;
    logic [8:0]           entry_end;        // entry offset bits 7:0 plus length
    logic                 below;            // span offset bits 7:0 below the entry's
    logic                 high_zero;        // distance bits 13:8 are 0x00
    logic                 high_ones;        // distance bits 13:8 are 0x3F
    logic [8:0]           save_sum;
    logic [7:0]           save_carry;
    logic [8:0]           span_sum;
    logic [8:0]           entry_sum;
    logic [8:0]           ahead_end;        // span end past the entry offset
    logic [8:0]           reach;            // entry length less the distance
    logic                 shorter;          // span length above the low bits of reach
    logic                 ahead_fit;
    logic                 behind_fit;
    logic [7:0]           ahead_length;
    logic [7:0]           behind_length;
    logic [13:0]          union_offset;
    logic [7:0]           union_length;
    logic [SPAN_BITS-1:0] span_d;
    logic [2:0]           status_q;         // limit is 0, room after one more pick, room
    logic [2:0]           status_d;
    logic                 eligible_q;
    logic                 grant_hit;
    logic                 done_hit;
    logic                 refresh_hit;

    oban_clock_gate u_key_gate (
      .clk     (clk),
      .enable  (take[i]),
      .scan_en (scan_en),
      .gclk    (key_clk)
    );

    oban_clock_gate u_span_gate (
      .clk     (clk),
      .enable  (take[i] | match_oldest[i]),
      .scan_en (scan_en),
      .gclk    (span_clk)
    );

    always_ff @(posedge key_clk) begin
      key_q <= span_desc[63:OFFSET_MSB+1];
      tag_q <= free_tag;
    end

    always_ff @(posedge span_clk) begin
      span_q <= span_d;
    end

    assign offset = span_q[SPAN_BITS-1:LENGTH_MSB+1];
    assign length = span_q[LENGTH_MSB:0];

    // Overlap or abut with a union of at most 256 bytes, in modular offsets. The distance d is the span offset less
    // the entry offset, and a span that starts behind the entry has d from -256 to -1 (0x3F00 to 0x3FFF). The terms
    // of the entry alone are ready while span_desc crosses the die, so the span meets a single adder. Both sums
    // leave out the borrow of the low byte, which only flips their bit 8.
    assign offset_up   = offset[13:8] + 6'd1;
    assign offset_down = offset[13:8] - 6'd1;
    assign entry_end   = {1'b0, offset[7:0]} + {1'b0, length};

    // Span offset plus span length less entry offset, with the carry-save step written out, so that synthesis keeps
    // a two-input adder with a prefix carry tree.
    assign save_sum    = {1'b1, span_offset[7:0] ^ span_length ^ ~offset[7:0]};
    assign save_carry  = (span_offset[7:0] & span_length) | (span_offset[7:0] & ~offset[7:0])
                       | (span_length & ~offset[7:0]);
    assign same_key    = key_q[KEY_BITS-1:6] == {span_flow, span_rule};
    assign below       = span_offset[7:0] < offset[7:0];
    assign high_zero   = below ? (span_offset[13:8] == offset_up) : (span_offset[13:8] == offset[13:8]);
    assign high_ones   = below ? (span_offset[13:8] == offset[13:8]) : (span_offset[13:8] == offset_down);
    assign span_sum    = save_sum + {save_carry, 1'b1};
    assign entry_sum   = entry_end - {1'b0, span_offset[7:0]};
    assign ahead_end   = {span_sum[8] ^ below, span_sum[7:0]};
    assign reach       = {entry_sum[8] ^ below, entry_sum[7:0]};
    assign ahead_fit   = high_zero & (~reach[8] | (&reach)) & ~ahead_end[8];
    assign behind_fit  = high_ones & reach[8] & (ahead_end[8] | (&ahead_end[7:0]));

    // A widen keeps the entry offset when the span starts at or after it. A new span writes its own range.
    assign shorter       = span_length > reach[7:0];
    assign ahead_length  = (reach[8] | shorter) ? ahead_end[7:0] : length;
    assign behind_length = shorter ? span_length : reach[7:0];
    assign union_offset  = (entry_valid[i] & ahead_fit) ? offset : span_offset;
    assign union_length  = !entry_valid[i] ? span_length : (ahead_fit ? ahead_length : behind_length);
    assign span_d        = {union_offset, union_length};

    // Group status and eligibility for the next cycle. The pick made in this cycle counts against its group from
    // the next cycle on, so eligibility also takes the pick's group from the same-group matrix.
    assign span_hit[i]  = span_v & (span_group == key_q[5:0]);
    assign grant_hit    = grant_v & (grant_group == key_q[5:0]);
    assign done_hit     = done_v & (done_group == key_q[5:0]);
    assign refresh_hit  = refresh_v & (refresh_group == key_q[5:0]);

    always_comb begin
      if (take[i] | span_hit[i]) begin
        status_d = span_status;
      end else if (grant_hit) begin
        status_d = grant_status;
      end else if (done_hit) begin
        status_d = done_status;
      end else if (refresh_hit) begin
        status_d = refresh_status;
      end else begin
        status_d = status_q;
      end
    end

    always_ff @(posedge clk) begin
      status_q <= status_d;
      eligible_q <= status_d[0] & (status_d[1] | ~repick[i]);
    end

    assign eligible[i]  = entry_valid[i] & eligible_q;
    assign flushable[i] = entry_valid[i] & status_q[2];

    // An entry waiting for its flush is not widened, so a span of a group enabled again is never lost in it.
    assign match[i] = entry_valid[i] & ~status_q[2] & span_live & same_key & (ahead_fit | behind_fit);

    assign entry_key[i]    = key_q;
    assign entry_span[i]   = span_q;
    assign entry_tag[i]    = tag_q;
  end

  // AGE MATRIX
  // An arriving span makes the free entry the youngest even when it widens or is dropped, since the order of an
  // invalid entry is never read.
  for (genvar i = 0; i < DEPTH; i++) begin : g_age_row
    assign older[i*DEPTH+i] = 1'b0;
    for (genvar j = i + 1; j < DEPTH; j++) begin : g_age
      logic older_q;

      always_ff @(posedge clk) begin
        if (take[i] | take[j]) begin
          older_q <= take[j];
        end
      end

      assign older[i*DEPTH+j] = older_q;
      assign older[j*DEPTH+i] = ~older_q;
    end
  end

  // SAME-GROUP MATRIX
  // A taken entry has the group of the arriving span, so its row is the span's group compare.
  for (genvar i = 0; i < DEPTH; i++) begin : g_same_row
    assign same[i*DEPTH+i] = 1'b1;
    for (genvar j = i + 1; j < DEPTH; j++) begin : g_same
      logic same_q;

      always_ff @(posedge clk) begin
        if (take[i]) begin
          same_q <= span_hit[j];
        end else if (take[j]) begin
          same_q <= span_hit[i];
        end
      end

      assign same[i*DEPTH+j] = same_q;
      assign same[j*DEPTH+i] = same_q;
    end
  end

  // Entries that share the group of this cycle's pick
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      logic hit;
      hit = 1'b0;
      for (int j = 0; j < DEPTH; j++) begin
        hit = hit | (pick_hit[j] & same[j*DEPTH+i]);
      end
      repick[i] = take[i] ? |(pick_hit & span_hit) : hit;
    end
  end

  // WIDEN
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      logic blocked;
      blocked = 1'b0;
      for (int j = 0; j < DEPTH; j++) begin
        blocked = blocked | (match[j] & older[j*DEPTH+i]);
      end
      match_oldest[i] = match[i] & ~blocked;
    end
  end

  // The pick wins over a widen of the same entry, and the span then takes its own entry. Every span of a rule has the
  // same group, and entries of a group share their status, so a picked entry that matches is the oldest match. That
  // keeps the age order out of alloc_v.
  assign pick_match = |(match & pick_hit);
  assign widen_any  = (|match) & ~pick_match;
  assign alloc_v    = span_live & ~widen_any;
  assign alloc_tag = free_tag;
  assign alloc_desc = span_desc;

  // PICK
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      logic blocked;
      blocked = 1'b0;
      for (int j = 0; j < DEPTH; j++) begin
        blocked = blocked | (eligible[j] & older[j*DEPTH+i]);
      end
      pick_sel[i] = eligible[i] & ~blocked;
    end
  end

  // ENGINE CREDITS
  logic [ENGINES-1:0] return_q;
  logic [3:0]         credit_q [ENGINES];
  logic [3:0]         credit_sum [ENGINES];
  logic [ENGINES-1:0] credit_nonzero_q;
  logic [ENGINES-1:0] engine_ready;
  logic [ENGINES-1:0] engine_after_q;        // engines after the last one picked
  logic [ENGINES-1:0] engine_high;
  logic [ENGINES-1:0] engine_sel;
  logic [ENGINES-1:0] engine_hit;
  logic               engine_any;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_q <= '0;
    end else begin
      return_q <= crd_return;
    end
  end

  assign engine_ready = engine_enable & (credit_nonzero_q | return_q);
  assign engine_high  = engine_ready & engine_after_q;
  assign engine_any   = |engine_ready;

  always_comb begin
    for (int e = 0; e < ENGINES; e++) begin
      logic [ENGINES-1:0] below;
      below = ENGINES'((16'd1 << e) - 16'd1);
      if (|engine_high) begin
        engine_sel[e] = engine_high[e] & ~|(engine_high & below);
      end else begin
        engine_sel[e] = engine_ready[e] & ~|(engine_ready & below);
      end
    end
  end

  assign fire       = grant_ready & engine_any & (|eligible);
  assign pick_hit   = {DEPTH{fire}} & pick_sel;
  assign engine_hit = {ENGINES{fire}} & engine_sel;

  // The nonzero flag is prepared for both outcomes of the pick, so the credit loop ends in a two-way select.
  always_comb begin
    for (int e = 0; e < ENGINES; e++) begin
      credit_sum[e] = credit_q[e] + {3'd0, return_q[e]};
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENGINES; e++) begin
      if (!rst_n) begin
        credit_q[e] <= 4'd4;
        credit_nonzero_q[e] <= 1'b1;
      end else if (credit_wr && credit_wr_engine == 3'(e)) begin
        credit_q[e] <= credit_wr_value;
        credit_nonzero_q[e] <= credit_wr_value != 4'd0;
      end else if (engine_hit[e]) begin
        credit_q[e] <= credit_sum[e] - 4'd1;
        credit_nonzero_q[e] <= credit_sum[e] > 4'd1;
      end else begin
        credit_q[e] <= credit_sum[e];
        credit_nonzero_q[e] <= credit_sum[e] != 4'd0;
      end
    end
  end

  always_comb begin
    for (int e = 0; e < ENGINES; e++) begin
      credits[4*e +: 4] = credit_q[e];
    end
  end

  // Round-robin pointer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      engine_after_q <= '0;
    end else if (fire) begin
      for (int e = 0; e < ENGINES; e++) begin
        engine_after_q[e] <= |(engine_sel & ENGINES'((16'd1 << e) - 16'd1));
      end
    end
  end

  always_comb begin
    pick_engine = 3'd0;
    for (int e = 0; e < ENGINES; e++) begin
      pick_engine = pick_engine | ({3{engine_sel[e]}} & 3'(e));
    end
  end

  // GRANT
  always_comb begin
    pick_word = '0;
    for (int i = 0; i < DEPTH; i++) begin
      pick_word = pick_word | ({WORD_BITS{pick_sel[i]}} & {entry_key[i], entry_span[i], entry_tag[i]});
    end
  end

  oban_clock_gate u_grant_gate (
    .clk     (clk),
    .enable  (fire),
    .scan_en (scan_en),
    .gclk    (grant_clk)
  );

  always_ff @(posedge grant_clk) begin
    grant_desc <= pick_word[WORD_BITS-1:TAG_BITS];
    grant_tag <= pick_word[TAG_BITS-1:0];
    grant_engine <= pick_engine;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_v <= 1'b0;
    end else begin
      grant_v <= fire;
    end
  end

  assign pick_v   = grant_v;
  assign pick_tag = grant_tag;

  // QUEUE VALID
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
    end else begin
      entry_valid <= (entry_valid & ~flush & ~pick_hit) | ({DEPTH{alloc_v}} & free_entry);
    end
  end

  // WIDEN TO TRACKER
  // The tracker takes the widened range one cycle later, read from the entry itself. The entry select is left
  // ungated by the pick, since widen_v qualifies it.
  logic [DEPTH-1:0] widen_sel_q;
  logic             widen_q;
  logic [WORD_BITS-1:0] widen_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      widen_sel_q <= '0;
      widen_q <= 1'b0;
    end else begin
      widen_sel_q <= match_oldest;
      widen_q <= widen_any;
    end
  end

  always_comb begin
    widen_word = '0;
    for (int i = 0; i < DEPTH; i++) begin
      widen_word = widen_word | ({WORD_BITS{widen_sel_q[i]}} & {entry_key[i], entry_span[i], entry_tag[i]});
    end
  end

  assign widen_v    = widen_q;
  assign widen_desc = widen_word[WORD_BITS-1:TAG_BITS];
  assign widen_tag  = widen_word[TAG_BITS-1:0];
  assign ev_widen   = widen_q;

  // FLUSH
  // One span of a disabled group leaves per cycle, the lowest entry first.
  logic [TAG_BITS-1:0] flush_tag;

  always_comb begin
    flush_tag = '0;
    for (int i = 0; i < DEPTH; i++) begin
      logic [DEPTH-1:0] below;
      below = DEPTH'((64'd1 << i) - 64'd1);
      flush[i] = flushable[i] & ~|(flushable & below);
      flush_tag = flush_tag | ({TAG_BITS{flush[i]}} & entry_tag[i]);
    end
  end

  assign flush_any  = |flushable;
  assign flush_tags = {TAGS{flush_any}} & (TAGS'(1) << flush_tag);

  // RELEASES AND EVENTS
  // At most a flush, the arriving span and a pick release entries in one cycle.
  logic       span_return;
  logic [5:0] valid_count;
  logic [5:0] q_release_q;
  logic [5:0] t_release_q;
  logic [5:0] ev_flush_q;
  logic [5:0] queued_q;

  assign span_return = span_drop | widen_any;

  always_comb begin
    valid_count = 6'd0;
    for (int i = 0; i < DEPTH; i++) begin
      valid_count = valid_count + {5'd0, entry_valid[i]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      q_release_q <= 6'd0;
      t_release_q <= 6'd0;
      ev_flush_q <= 6'd0;
      queued_q <= 6'd0;
    end else begin
      q_release_q <= {4'd0, (flush_any & fire) | (span_return & (flush_any | fire)), flush_any ^ fire ^ span_return};
      t_release_q <= {4'd0, flush_any & span_return, flush_any ^ span_return};
      ev_flush_q <= {4'd0, flush_any & span_drop, flush_any ^ span_drop};
      queued_q <= valid_count;
    end
  end

  assign q_release = q_release_q;
  assign t_release = t_release_q;
  assign ev_flush  = ev_flush_q;
  assign queued    = queued_q;

endmodule
