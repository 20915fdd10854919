// Control and status registers and event counters on the core clock.
module oban_csr
  import oban_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   csr_req,
  input  logic [11:2]            csr_addr,
  input  logic                   csr_write,
  input  logic [31:0]            csr_wdata,
  output logic                   csr_ack,
  output logic                   csr_err,
  output logic [31:0]            csr_rdata,
  output logic [GROUPS-1:0]      group_enabled,
  output logic [6*GROUPS-1:0]    group_limit,
  output logic [ENGINES-1:0]     engine_enable,
  output logic                   credit_wr,
  output logic [2:0]             credit_wr_engine,
  output logic [3:0]             credit_wr_value,
  output logic                   win_clear,
  input  logic [4*ENGINES-1:0]   credits,
  input  logic [6*GROUPS-1:0]    outstanding,
  input  logic [5:0]             queued,
  input  logic [5:0]             in_use,
  input  logic                   epoch,
  input  logic                   ev_hit,
  input  logic                   ev_beat,
  input  logic                   ev_disabled,
  input  logic                   ev_age_error,
  input  logic                   ev_repeat,
  input  logic                   ev_merge,
  input  logic                   ev_widen,
  input  logic [5:0]             ev_flush,
  input  logic                   ev_verdict_error,
  input  logic                   ev_report,
  input  logic                   ev_dispatched
);

  localparam logic [31:0] ID_VALUE = 32'h4F42_0100;
  localparam int COUNTERS = 11;
  localparam logic [5:0] LIMIT_RESET = 6'd16;

  logic [9:0]         word;
  logic               is_id;
  logic               is_enable;
  logic               is_status;
  logic               is_credit;
  logic               is_counter;
  logic               is_limit;
  logic               is_outstanding;
  logic               mapped;
  logic               write;
  logic [5:0]         index;
  logic [31:0]        read_value;

  logic [GROUPS-1:0]  limit_write;
  logic [GROUPS-1:0]  limit_enable;
  logic [GROUPS-1:0]  limit_gclk;
  logic               enable_gclk;
  logic               response_gclk;
  logic [31:0]        counter_view [COUNTERS];
  logic [5:0]         limit_view [GROUPS];
  logic [5:0]         outstanding_view [GROUPS];
  logic [3:0]         credit_view [ENGINES];
  logic [5:0]         counter_step [COUNTERS];
  logic [COUNTERS-1:0] counter_write;
  logic [COUNTERS-1:0] counter_enable;
  logic [COUNTERS-1:0] counter_gclk;
  logic               enable_write;

  // DECODE
  assign word = csr_addr;
  assign index = word[5:0];
  assign is_id = (word == 10'd0);
  assign is_enable = (word == 10'd1);
  assign is_status = (word == 10'd2);
  assign is_credit = (word[9:3] == 7'd1);
  assign is_counter = (word[9:4] == 6'd1) && (word[3:0] < 4'(COUNTERS));
  assign is_limit = (word[9:6] == 4'd1);
  assign is_outstanding = (word[9:6] == 4'd2);
  assign mapped = is_id || is_enable || is_status || is_credit || is_counter || is_limit || is_outstanding;
  assign write = csr_req && csr_write;

  // READ
  for (genvar e = 0; e < ENGINES; e++) begin : g_credit
    assign credit_view[e] = credits[4*e +: 4];
  end

  for (genvar g = 0; g < GROUPS; g++) begin : g_outstanding
    assign outstanding_view[g] = outstanding[6*g +: 6];
  end

  always_comb begin
    read_value = '0;
    if (is_id) begin
      read_value = ID_VALUE;
    end
    if (is_enable) begin
      read_value[ENGINES-1:0] = engine_enable;
    end
    if (is_status) begin
      read_value[5:0] = queued;
      read_value[13:8] = in_use;
      read_value[16] = epoch;
    end
    if (is_credit) begin
      read_value[3:0] = credit_view[index[2:0]];
    end
    if (is_counter) begin
      read_value = counter_view[index[3:0]];
    end
    if (is_limit) begin
      read_value[5:0] = limit_view[index];
    end
    if (is_outstanding) begin
      read_value[5:0] = outstanding_view[index];
    end
  end

  // RESPONSE
  // csr_err and csr_rdata have no reset and change only with a request, so they stay stable while the bridge
  // carries them to the fabric clock, even across a core reset.
  oban_clock_gate u_response_gate (
    .clk     (clk),
    .enable  (csr_req),
    .scan_en (scan_en),
    .gclk    (response_gclk)
  );

  always_ff @(posedge response_gclk) begin
    csr_err <= !mapped;
    csr_rdata <= (mapped && !csr_write) ? read_value : '0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      csr_ack <= 1'b0;
    end else begin
      csr_ack <= csr_req;
    end
  end

  // ENGINE ENABLE
  assign enable_write = write && is_enable;

  oban_clock_gate u_enable_gate (
    .clk     (clk),
    .enable  (enable_write || !rst_n),
    .scan_en (scan_en),
    .gclk    (enable_gclk)
  );

  always_ff @(posedge enable_gclk) begin
    if (!rst_n) begin
      engine_enable <= '1;
    end else begin
      engine_enable <= csr_wdata[ENGINES-1:0];
    end
  end

  // ENGINE CREDIT
  // The scheduler holds the credit counts, and a write sets one of them in the next cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_wr <= 1'b0;
    end else begin
      credit_wr <= write && is_credit;
    end
  end

  always_ff @(posedge clk) begin
    credit_wr_engine <= index[2:0];
    credit_wr_value <= csr_wdata[3:0];
  end

  // COUNTERS
  // A write in the cycle of an event wins, and the event is lost.
  assign counter_step[0] = {5'd0, ev_hit};
  assign counter_step[1] = {5'd0, ev_repeat};
  assign counter_step[2] = {5'd0, ev_merge};
  assign counter_step[3] = {5'd0, ev_widen};
  assign counter_step[4] = {5'd0, ev_disabled};
  assign counter_step[5] = ev_flush;
  assign counter_step[6] = {5'd0, ev_age_error};
  assign counter_step[7] = {5'd0, ev_verdict_error};
  assign counter_step[8] = {5'd0, ev_dispatched};
  assign counter_step[9] = {5'd0, ev_report};
  assign counter_step[10] = {5'd0, ev_beat};

  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    assign counter_write[i] = write && is_counter && (index[3:0] == 4'(i));
    assign counter_enable[i] = counter_write[i] || (counter_step[i] != 6'd0) || !rst_n;

    oban_clock_gate u_gate (
      .clk     (clk),
      .enable  (counter_enable[i]),
      .scan_en (scan_en),
      .gclk    (counter_gclk[i])
    );

    logic [31:0] count;

    always_ff @(posedge counter_gclk[i]) begin
      if (!rst_n) begin
        count <= '0;
      end else if (counter_write[i]) begin
        count <= csr_wdata;
      end else begin
        count <= count + 32'(counter_step[i]);
      end
    end

    assign counter_view[i] = count;
  end

  // GROUP LIMITS
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    assign limit_write[g] = write && is_limit && (index == 6'(g));
    assign limit_enable[g] = limit_write[g] || !rst_n;

    oban_clock_gate u_gate (
      .clk     (clk),
      .enable  (limit_enable[g]),
      .scan_en (scan_en),
      .gclk    (limit_gclk[g])
    );

    logic [5:0] limit;

    always_ff @(posedge limit_gclk[g]) begin
      if (!rst_n) begin
        limit <= LIMIT_RESET;
      end else begin
        limit <= csr_wdata[5:0];
      end
    end

    assign group_limit[6*g +: 6] = limit;
    assign limit_view[g] = limit;
    assign group_enabled[g] = (limit != 6'd0);
  end

  // WINDOW CLEAR
  // A disabled group's entries may stand for spans that were flushed, so enabling a group clears the whole window.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      win_clear <= 1'b0;
    end else begin
      win_clear <= write && is_limit && (limit_view[index] == 6'd0) && (csr_wdata[5:0] != 6'd0);
    end
  end

endmodule
