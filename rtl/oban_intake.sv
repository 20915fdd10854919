// West intake: hit and payload ports, write pointer, age and group checks, tokens.
module oban_intake
  import oban_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         hit_valid,
  output logic         hit_ready,
  input  logic [63:0]  hit_data,
  input  logic         pay_valid,
  output logic         pay_ready,
  input  logic [255:0] pay_data,

  input  logic [63:0]  group_enabled,
  input  logic [5:0]   q_release,
  input  logic [5:0]   t_release,
  input  logic         win_release,
  input  logic         lock_stop,

  output logic         hit_v,
  output logic [63:0]  hit_desc,
  output logic         hit_keep,
  output logic         wr_v,
  output logic [8:0]   wr_beat,
  output logic [255:0] wr_data,
  output logic [8:0]   wptr,
  output logic         epoch_tick,

  output logic         ev_hit,
  output logic         ev_beat,
  output logic         ev_disabled,
  output logic         ev_age_error
);

  localparam int TOKEN_BITS = 6;   // holds TAGS and QUEUE_DEPTH

  // PORT REGISTERS
  logic         hit_valid_q;
  logic [63:0]  hit_data_q;
  logic         hit_ready_q;
  logic         hit_ready_d;       // hit_ready at the edge that sampled hit_valid_q
  logic         pay_valid_q;
  logic [255:0] pay_data_q;
  logic         pay_ready_q;
  logic         pay_ready_d;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hit_valid_q <= 1'b0;
      hit_ready_d <= 1'b0;
      pay_valid_q <= 1'b0;
      pay_ready_d <= 1'b0;
    end else begin
      hit_valid_q <= hit_valid;
      hit_ready_d <= hit_ready_q;
      pay_valid_q <= pay_valid;
      pay_ready_d <= pay_ready_q;
    end
  end

  always_ff @(posedge clk) begin
    hit_data_q <= hit_data;
    pay_data_q <= pay_data;
  end

  logic pay_v;

  assign hit_v     = hit_valid_q & hit_ready_d;
  assign hit_desc  = hit_data_q;
  assign pay_v     = pay_valid_q & pay_ready_d;
  assign hit_ready = hit_ready_q;
  assign pay_ready = pay_ready_q;

  // WRITE POINTER
  logic [8:0] beat_count;          // beats accepted before the one in the port register
  logic [8:0] write_pointer;       // beats accepted up to the edge that loaded the port register

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_count <= '0;
    end else if (pay_v) begin
      beat_count <= beat_count + 9'd1;
    end
  end

  assign write_pointer = beat_count + {8'd0, pay_v};
  assign wptr          = beat_count;

  // AGE AND GROUP CHECKS
  logic [8:0] hit_age;
  logic       age_error;
  logic       age_legal;
  logic       group_off;

  assign hit_age   = write_pointer - hit_desc[OFFSET_MSB:OFFSET_LSB+5];
  assign age_error = hit_age > 9'(AGE_DROP);
  assign age_legal = hit_age <= 9'(AGE_LIMIT);
  assign group_off = ~group_enabled[hit_desc[GROUP_MSB:GROUP_LSB]];

  logic hit_keep_q;
  logic ev_hit_q;
  logic ev_disabled_q;
  logic ev_age_error_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hit_keep_q     <= 1'b0;
      ev_hit_q       <= 1'b0;
      ev_disabled_q  <= 1'b0;
      ev_age_error_q <= 1'b0;
    end else begin
      hit_keep_q     <= hit_v & ~group_off & ~age_error;
      ev_hit_q       <= hit_v;
      ev_disabled_q  <= hit_v & group_off;
      ev_age_error_q <= hit_v & ~group_off & age_error;
    end
  end

  assign hit_keep     = hit_keep_q;
  assign ev_hit       = ev_hit_q;
  assign ev_disabled  = ev_disabled_q;
  assign ev_age_error = ev_age_error_q;

  // RESERVATION TOKENS
  logic                  drop_q;
  logic [TOKEN_BITS-1:0] q_tokens;
  logic [TOKEN_BITS-1:0] t_tokens;
  logic [TOKEN_BITS-1:0] q_tokens_next;
  logic [TOKEN_BITS-1:0] t_tokens_next;
  logic [TOKEN_BITS-1:0] own_return;

  assign drop_q        = ev_disabled_q | ev_age_error_q;
  assign own_return    = TOKEN_BITS'(win_release) + TOKEN_BITS'(drop_q) - TOKEN_BITS'(hit_v);
  assign q_tokens_next = q_tokens + TOKEN_BITS'(q_release) + own_return;
  assign t_tokens_next = t_tokens + TOKEN_BITS'(t_release) + own_return;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      q_tokens <= TOKEN_BITS'(QUEUE_DEPTH);
      t_tokens <= TOKEN_BITS'(TAGS);
    end else begin
      q_tokens <= q_tokens_next;
      t_tokens <= t_tokens_next;
    end
  end

  // HIT READY
  // A hit may still be taken at this edge while hit_ready is high, so one more
  // token than that is needed to raise hit_ready for the next cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hit_ready_q <= 1'b0;
    end else begin
      hit_ready_q <= (q_tokens_next > TOKEN_BITS'(hit_ready_q)) & (t_tokens_next > TOKEN_BITS'(hit_ready_q));
    end
  end

  // PAYLOAD READY
  // A hit still offered at the port keeps its first-offer legality. Payload
  // stops once one more beat could take a legal waiting hit past AGE_DROP.
  logic hit_waiting;
  logic hit_waiting_q;
  logic hit_legal;
  logic hit_legal_q;
  logic age_hold;

  assign hit_waiting = hit_valid_q & ~hit_ready_d;
  assign hit_legal   = hit_waiting_q ? hit_legal_q : age_legal;
  assign age_hold    = hit_waiting & ~hit_ready_q & hit_legal & ((hit_age + {8'd0, pay_ready_q}) >= 9'(AGE_DROP));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hit_waiting_q <= 1'b0;
      hit_legal_q   <= 1'b0;
      pay_ready_q   <= 1'b0;
    end else begin
      hit_waiting_q <= hit_waiting;
      hit_legal_q   <= hit_legal;
      pay_ready_q   <= ~lock_stop & ~age_hold;
    end
  end

  // EPOCH TICK
  logic epoch_tick_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      epoch_tick_q <= 1'b0;
    end else begin
      epoch_tick_q <= pay_v & ((beat_count % 9'(EPOCH_BEATS)) == 9'(EPOCH_BEATS - 1));
    end
  end

  assign epoch_tick = epoch_tick_q;

  // MID-DIE PAYLOAD REGISTER
  logic         wr_gclk;
  logic         wr_v_q;
  logic [8:0]   wr_beat_q;
  logic [255:0] wr_data_q;

  oban_clock_gate u_wr_gate (
    .clk     (clk),
    .enable  (pay_v),
    .scan_en (scan_en),
    .gclk    (wr_gclk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_v_q <= 1'b0;
    end else begin
      wr_v_q <= pay_v;
    end
  end

  always_ff @(posedge wr_gclk) begin
    wr_beat_q <= beat_count;
    wr_data_q <= pay_data_q;
  end

  assign wr_v    = wr_v_q;
  assign wr_beat = wr_beat_q;
  assign wr_data = wr_data_q;
  assign ev_beat = wr_v_q;

endmodule
