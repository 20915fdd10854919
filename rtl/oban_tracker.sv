// Span tags with their ring locks, verdict intake and the report order.
module oban_tracker
  import oban_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  input  logic                vrd_valid,
  input  logic [TAG_BITS-1:0] vrd_tag,
  input  logic                vrd_match,
  output logic                rpt_valid,
  input  logic                rpt_ready,
  output logic [63:0]         rpt_data,

  input  logic                alloc_v,
  input  logic [TAG_BITS-1:0] alloc_tag,
  input  logic [63:0]         alloc_desc,
  input  logic                widen_v,
  input  logic [TAG_BITS-1:0] widen_tag,
  input  logic [63:0]         widen_desc,
  input  logic [TAGS-1:0]     flush_tags,
  input  logic                pick_v,
  input  logic [TAG_BITS-1:0] pick_tag,
  input  logic                last_v,
  input  logic [TAG_BITS-1:0] last_tag,
  input  logic [8:0]          wptr,

  output logic                free_v,
  output logic [TAG_BITS-1:0] free_tag,
  output logic                done_v,
  output logic [5:0]          done_group,
  output logic                lock_stop,
  output logic [1:0]          t_free,
  output logic [5:0]          in_use,
  output logic                ev_verdict_error,
  output logic                ev_report
);

  typedef enum logic [2:0] {
    FREE        = 3'd0,
    QUEUED      = 3'd1,
    PICKED      = 3'd2,
    OUTSTANDING = 3'd3,
    REPORTING   = 3'd4
  } tag_state_t;

  // TAG STATE
  tag_state_t  state [TAGS];
  tag_state_t  state_next [TAGS];
  logic [63:0] desc [TAGS];

  // VERDICT PORT REGISTERS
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
    vrd_tag_q   <= vrd_tag;
    vrd_match_q <= vrd_match;
  end

  // VERDICT
  logic verdict_ok;
  logic verdict_free;
  logic verdict_report;

  assign verdict_ok     = vrd_valid_q & (state[vrd_tag_q] == OUTSTANDING);
  assign verdict_free   = verdict_ok & ~vrd_match_q;
  assign verdict_report = verdict_ok & vrd_match_q;

  assign done_v           = verdict_ok;
  assign done_group       = desc[vrd_tag_q][GROUP_MSB:GROUP_LSB];
  assign ev_verdict_error = vrd_valid_q & ~verdict_ok;

  // REPORT ORDER
  // Every tag waits in the order at most once, so 32 places never overflow.
  logic [TAG_BITS-1:0] order [TAGS];
  logic [TAG_BITS-1:0] order_head;
  logic [TAG_BITS-1:0] order_tail;
  logic [TAG_BITS:0]   order_count;
  logic                order_pop;

  always_ff @(posedge clk) begin
    if (verdict_report) begin
      order[order_tail] <= vrd_tag_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_head  <= '0;
      order_tail  <= '0;
      order_count <= '0;
    end else begin
      if (verdict_report) begin
        order_tail <= order_tail + 1'b1;
      end
      if (order_pop) begin
        order_head <= order_head + 1'b1;
      end
      order_count <= order_count + {5'd0, verdict_report} - {5'd0, order_pop};
    end
  end

  // REPORT PORT REGISTERS
  // The port register loads whenever it is empty or its report is taken, so rpt_ready qualifies the load directly.
  logic                report_load;
  logic                report_taken;
  logic [TAG_BITS-1:0] report_tag;
  logic                report_clk;

  assign report_taken = rpt_valid & rpt_ready;
  assign report_load  = ~rpt_valid | rpt_ready;
  assign order_pop    = report_load & (order_count != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rpt_valid <= 1'b0;
    end else if (report_load) begin
      rpt_valid <= order_count != '0;
    end
  end

  oban_clock_gate u_report_gate (
    .clk     (clk),
    .enable  (report_load | ~rst_n),
    .scan_en (scan_en),
    .gclk    (report_clk)
  );

  always_ff @(posedge report_clk) begin
    if (!rst_n || !order_pop) begin
      rpt_data   <= '0;
      report_tag <= '0;
    end else begin
      rpt_data   <= desc[order[order_head]];
      report_tag <= order[order_head];
    end
  end

  assign ev_report = report_taken;

  // STATE UPDATE
  always_comb begin
    for (int t = 0; t < TAGS; t++) begin
      state_next[t] = state[t];
      if (alloc_v && alloc_tag == TAG_BITS'(t)) begin
        state_next[t] = QUEUED;
      end
      if (pick_v && pick_tag == TAG_BITS'(t)) begin
        state_next[t] = PICKED;
      end
      if (last_v && last_tag == TAG_BITS'(t)) begin
        state_next[t] = OUTSTANDING;
      end
      if (flush_tags[t]) begin
        state_next[t] = FREE;
      end
      if (verdict_free && vrd_tag_q == TAG_BITS'(t)) begin
        state_next[t] = FREE;
      end
      if (verdict_report && vrd_tag_q == TAG_BITS'(t)) begin
        state_next[t] = REPORTING;
      end
      if (report_taken && report_tag == TAG_BITS'(t)) begin
        state_next[t] = FREE;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int t = 0; t < TAGS; t++) begin
      if (!rst_n) begin
        state[t] <= FREE;
      end else begin
        state[t] <= state_next[t];
      end
    end
  end

  assign t_free = {1'b0, verdict_free} + {1'b0, report_taken};

  // DESCRIPTORS
  // A tag is written when it is allocated and when its queued span is widened, never both in one cycle.
  logic [63:0] desc_write;

  assign desc_write = alloc_v ? alloc_desc : widen_desc;

  for (genvar t = 0; t < TAGS; t++) begin : g_desc
    logic desc_enable;
    logic desc_clk;

    assign desc_enable = (alloc_v && alloc_tag == TAG_BITS'(t)) || (widen_v && widen_tag == TAG_BITS'(t));

    oban_clock_gate u_desc_gate (
      .clk     (clk),
      .enable  (desc_enable),
      .scan_en (scan_en),
      .gclk    (desc_clk)
    );

    logic [63:0] desc_q;

    always_ff @(posedge desc_clk) begin
      desc_q <= desc_write;
    end

    assign desc[t] = desc_q;
  end

  // FREE TAG
  logic [TAGS-1:0]     free_next;
  logic                free_any;
  logic [TAG_BITS-1:0] free_first;

  always_comb begin
    free_any   = 1'b0;
    free_first = '0;
    for (int t = TAGS - 1; t >= 0; t--) begin
      free_next[t] = state_next[t] == FREE;
      if (free_next[t]) begin
        free_any   = 1'b1;
        free_first = TAG_BITS'(t);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_v   <= 1'b1;
      free_tag <= '0;
    end else begin
      free_v   <= free_any;
      free_tag <= free_first;
    end
  end

  // RING LOCKS
  // The write pointer lags the port by a beat and pay_ready follows lock_stop two cycles later, so up to three more
  // beats can land after a stop. A margin of 8 beats keeps them off the locked beat.
  logic [TAGS-1:0] near_lock;

  always_comb begin
    for (int t = 0; t < TAGS; t++) begin
      logic [8:0] ahead;
      ahead        = desc[t][OFFSET_MSB:OFFSET_LSB+5] - wptr;
      near_lock[t] = (state[t] != FREE) && (ahead < 9'(LOCK_MARGIN));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lock_stop <= 1'b0;
    end else begin
      lock_stop <= |near_lock;
    end
  end

  // TAGS IN USE
  logic [5:0] busy_count;

  always_comb begin
    busy_count = '0;
    for (int t = 0; t < TAGS; t++) begin
      busy_count = busy_count + {5'd0, state[t] != FREE};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_use <= '0;
    end else begin
      in_use <= busy_count;
    end
  end

endmodule
