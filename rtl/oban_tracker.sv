// Span tags, ring locks, verdicts and the report order.
module oban_tracker
  import oban_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  vrd_valid,
  input  logic [TAG_BITS-1:0]   vrd_tag,
  input  logic                  vrd_match,
  output logic                  rpt_valid,
  input  logic                  rpt_ready,
  output logic [63:0]           rpt_data,

  input  logic                  alloc_v,
  input  logic [TAG_BITS-1:0]   alloc_tag,
  input  logic [63:0]           alloc_desc,
  input  logic                  widen_v,
  input  logic [TAG_BITS-1:0]   widen_tag,
  input  logic [63:0]           widen_desc,
  input  logic [TAGS-1:0]       flush_tags,
  input  logic                  pick_v,
  input  logic [TAG_BITS-1:0]   pick_tag,
  input  logic                  last_v,
  input  logic [TAG_BITS-1:0]   last_tag,
  input  logic [8:0]            wptr,

  output logic                  free_v,
  output logic [TAG_BITS-1:0]   free_tag,
  output logic                  done_v,
  output logic [5:0]            done_group,
  output logic                  lock_stop,
  output logic [1:0]            t_free,
  output logic [5:0]            in_use,
  output logic                  ev_verdict_error,
  output logic                  ev_report
);

  localparam int KEY_BITS  = 64 - OFFSET_MSB - 1;           // flow, rule, group
  localparam int SPAN_BITS = OFFSET_MSB + 1;                // offset, length

  typedef enum logic [2:0] {
    FREE        = 3'd0,
    QUEUED      = 3'd1,
    PICKED      = 3'd2,
    OUTSTANDING = 3'd3,
    REPORTING   = 3'd4
  } tag_state_t;

  // PORT REGISTERS
  logic                vrd_valid_q;
  logic [TAG_BITS-1:0] vrd_tag_q;
  logic                vrd_match_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      vrd_valid_q <= 1'b0;
    end else begin
      vrd_valid_q <= vrd_valid;
    end
  end

  always_ff @(posedge clk) begin
    vrd_tag_q <= vrd_tag;
    vrd_match_q <= vrd_match;
  end

  // TAG STATE
  tag_state_t         state [TAGS];
  logic [63:0]        desc [TAGS];
  logic [TAGS-1:0]    free_vec;
  logic [TAGS-1:0]    near;                  // first beat within LOCK_MARGIN beats ahead of wptr
  logic [TAGS-1:0]    alloc_hit;
  logic [TAGS-1:0]    widen_hit;
  logic [TAGS-1:0]    pick_hit;
  logic [TAGS-1:0]    last_hit;
  logic [TAGS-1:0]    verdict_hit;
  logic [TAGS-1:0]    report_hit;
  logic               verdict_ok;
  logic               report_taken;
  logic [TAG_BITS-1:0] rpt_tag_q;

  assign verdict_ok   = vrd_valid_q & (state[vrd_tag_q] == OUTSTANDING);
  assign report_taken = rpt_valid & rpt_ready;

  for (genvar t = 0; t < TAGS; t++) begin : g_tag
    logic                 key_clk;
    logic                 span_clk;
    logic                 write_free;
    logic [KEY_BITS-1:0]  key_q;
    logic [SPAN_BITS-1:0] span_q;
    logic [8:0]           distance;

    assign alloc_hit[t]   = alloc_v & (alloc_tag == TAG_BITS'(t));
    assign widen_hit[t]   = widen_v & (widen_tag == TAG_BITS'(t));
    assign pick_hit[t]    = pick_v & (pick_tag == TAG_BITS'(t));
    assign last_hit[t]    = last_v & (last_tag == TAG_BITS'(t));
    assign verdict_hit[t] = verdict_ok & (vrd_tag_q == TAG_BITS'(t));
    assign report_hit[t]  = report_taken & (rpt_tag_q == TAG_BITS'(t));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        state[t] <= FREE;
      end else if (alloc_hit[t]) begin
        state[t] <= QUEUED;
      end else if (flush_tags[t]) begin
        state[t] <= FREE;
      end else if (pick_hit[t]) begin
        state[t] <= PICKED;
      end else if (last_hit[t]) begin
        state[t] <= OUTSTANDING;
      end else if (verdict_hit[t] && vrd_match_q) begin
        state[t] <= REPORTING;
      end else if (verdict_hit[t]) begin
        state[t] <= FREE;
      end else if (report_hit[t]) begin
        state[t] <= FREE;
      end
    end

    // The tag offered as free_tag takes alloc_desc in every cycle, so alloc_v, which is late, stays out of the
    // clock gate enable. A free entry holds nothing that is read.
    assign write_free = free_v & (free_tag == TAG_BITS'(t));

    oban_clock_gate u_key_gate (
      .clk     (clk),
      .enable  (write_free),
      .scan_en (scan_en),
      .gclk    (key_clk)
    );

    oban_clock_gate u_span_gate (
      .clk     (clk),
      .enable  (write_free | widen_hit[t]),
      .scan_en (scan_en),
      .gclk    (span_clk)
    );

    always_ff @(posedge key_clk) begin
      key_q <= alloc_desc[63:OFFSET_MSB+1];
    end

    // A widened tag is queued, so it is never the free tag.
    always_ff @(posedge span_clk) begin
      if (widen_hit[t]) begin
        span_q <= widen_desc[SPAN_BITS-1:0];
      end else begin
        span_q <= alloc_desc[SPAN_BITS-1:0];
      end
    end

    assign desc[t] = {key_q, span_q};

    // Ring lock
    assign distance    = desc[t][OFFSET_MSB:OFFSET_LSB+5] - wptr;
    assign near[t]     = distance < 9'(LOCK_MARGIN);
    assign free_vec[t] = state[t] == FREE;
  end

  // LOCK STOP
  // Payload stops while the write pointer is within LOCK_MARGIN beats of the first beat of any tag that is not
  // free. wptr leaves out the beat in the intake's port register, and pay_ready falls two registers after the
  // sample (lock_stop here, pay_ready there), so beats wptr to wptr + 2 can still be accepted. The stop is first
  // seen with the locked beat 7 ahead, which leaves 4 beats spare for a transport register on wptr or lock_stop.
  logic lock_stop_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lock_stop_q <= 1'b0;
    end else begin
      lock_stop_q <= |(~free_vec & near);
    end
  end

  assign lock_stop = lock_stop_q;

  // FREE TAG
  // Both candidates are ready early, so the late alloc_v only selects between them.
  logic [TAGS-1:0]     free_rest;
  logic [TAG_BITS-1:0] first_free;
  logic [TAG_BITS-1:0] first_rest;
  logic                free_v_q;
  logic [TAG_BITS-1:0] free_tag_q;

  assign free_rest = free_vec & ~(TAGS'(1) << free_tag_q);

  always_comb begin
    first_free = '0;
    first_rest = '0;
    for (int t = TAGS - 1; t >= 0; t--) begin
      if (free_vec[t]) begin
        first_free = TAG_BITS'(t);
      end
      if (free_rest[t]) begin
        first_rest = TAG_BITS'(t);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_v_q <= 1'b1;
      free_tag_q <= '0;
    end else if (alloc_v) begin
      free_v_q <= |free_rest;
      free_tag_q <= first_rest;
    end else begin
      free_v_q <= |free_vec;
      free_tag_q <= first_free;
    end
  end

  assign free_v   = free_v_q;
  assign free_tag = free_tag_q;

  // REPORT ORDER
  // Matched tags wait in verdict order. At most TAGS can wait, so the pointers carry one more bit than the index.
  logic [TAG_BITS-1:0] order_q [TAGS];
  logic [TAG_BITS:0]   order_head_q;
  logic [TAG_BITS:0]   order_tail_q;
  logic                order_any;
  logic                order_push;
  logic                rpt_load;
  logic [TAG_BITS-1:0] head_tag;

  assign order_push = verdict_ok & vrd_match_q;
  assign order_any  = order_head_q != order_tail_q;
  assign head_tag   = order_q[order_head_q[TAG_BITS-1:0]];
  assign rpt_load   = ~rpt_valid | rpt_ready;

  always_ff @(posedge clk) begin
    if (order_push) begin
      order_q[order_tail_q[TAG_BITS-1:0]] <= vrd_tag_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_head_q <= '0;
      order_tail_q <= '0;
    end else begin
      if (order_push) begin
        order_tail_q <= order_tail_q + 1'b1;
      end
      if (rpt_load && order_any) begin
        order_head_q <= order_head_q + 1'b1;
      end
    end
  end

  // REPORT PORT
  // rpt_ready takes one gate to the port register's load, as a valid/ready port needs.
  logic        rpt_valid_q;
  logic [63:0] rpt_data_q;
  logic        rpt_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rpt_valid_q <= 1'b0;
    end else if (rpt_load) begin
      rpt_valid_q <= order_any;
    end
  end

  oban_clock_gate u_rpt_gate (
    .clk     (clk),
    .enable  (rpt_load | ~rst_n),
    .scan_en (scan_en),
    .gclk    (rpt_clk)
  );

  always_ff @(posedge rpt_clk) begin
    if (!rst_n || !order_any) begin
      rpt_data_q <= '0;
    end else begin
      rpt_data_q <= desc[head_tag];
    end
    rpt_tag_q <= head_tag;
  end

  assign rpt_valid = rpt_valid_q;
  assign rpt_data  = rpt_data_q;

  // VERDICT RESULTS AND COUNTS
  logic                done_v_q;
  logic [5:0]          done_group_q;
  logic [1:0]          t_free_q;
  logic [5:0]          in_use_q;
  logic                ev_verdict_error_q;
  logic                ev_report_q;
  logic [5:0]          busy_count;

  always_comb begin
    busy_count = 6'd0;
    for (int t = 0; t < TAGS; t++) begin
      busy_count = busy_count + {5'd0, ~free_vec[t]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_v_q <= 1'b0;
      t_free_q <= 2'd0;
      in_use_q <= 6'd0;
      ev_verdict_error_q <= 1'b0;
      ev_report_q <= 1'b0;
    end else begin
      done_v_q <= verdict_ok;
      t_free_q <= {1'b0, verdict_ok & ~vrd_match_q} + {1'b0, report_taken};
      in_use_q <= busy_count;
      ev_verdict_error_q <= vrd_valid_q & ~verdict_ok;
      ev_report_q <= report_taken;
    end
  end

  always_ff @(posedge clk) begin
    done_group_q <= desc[vrd_tag_q][GROUP_MSB:GROUP_LSB];
  end

  assign done_v           = done_v_q;
  assign done_group       = done_group_q;
  assign t_free           = t_free_q;
  assign in_use           = in_use_q;
  assign ev_verdict_error = ev_verdict_error_q;
  assign ev_report        = ev_report_q;

endmodule
