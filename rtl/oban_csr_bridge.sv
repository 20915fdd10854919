// Four-phase request and acknowledge bridge that carries one register access from the fabric clock to the core clock.
module oban_csr_bridge (
  input  logic        fab_clk,
  input  logic        fab_rst_n,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        scan_en,
  input  logic        acc_valid,
  input  logic [11:2] acc_addr,
  input  logic        acc_write,
  input  logic [31:0] acc_wdata,
  output logic        acc_done,
  output logic        acc_err,
  output logic [31:0] acc_rdata,
  output logic        csr_req,
  output logic [11:2] csr_addr,
  output logic        csr_write,
  output logic [31:0] csr_wdata,
  input  logic        csr_ack,
  input  logic        csr_err,
  input  logic [31:0] csr_rdata
);

  // A fabric reset drops req while the core side may still be about to see it. The core side can then raise ack up
  // to about 10 ns after the reset began (its synchronizer, the register access and the ack synchronizer), so the
  // fabric side waits six cycles of ack low after its reset before it starts an access.
  localparam int FAB_SETTLE = 6;
  // After a short core reset the core side can still serve a request that was raised on a stale core_up, while the
  // fabric side sees core_up low for up to about 13 ns. The fabric side therefore gives up on a request only after
  // twelve cycles of core_up low. By then the core side is in reset or waits for req to fall, and never serves it.
  localparam int CORE_DOWN = 12;
  // Two cycles flush the core side's own req synchronizer after its reset, and the third sees req.
  localparam int CORE_SETTLE = 3;

  typedef enum logic [1:0] {
    FAB_WAIT,
    FAB_IDLE,
    FAB_REQ,
    FAB_DROP
  } fab_state_t;

  typedef enum logic [1:0] {
    CORE_WAIT,
    CORE_IDLE,
    CORE_BUSY,
    CORE_ACK
  } core_state_t;

  fab_state_t  fab_state;
  fab_state_t  fab_next;
  logic [3:0]  fab_count;        // ack low after reset, or core_up low during a request
  logic [3:0]  fab_count_next;
  logic        fab_start;
  logic        fab_gclk;
  logic        req;
  logic        ack_sync;
  logic        core_up_sync;
  logic [11:2] held_addr;
  logic        held_write;
  logic [31:0] held_wdata;

  core_state_t core_state;
  core_state_t core_next;
  logic [1:0]  core_count;
  logic [1:0]  core_count_next;
  logic        core_take;
  logic        core_gclk;
  logic        req_sync;
  logic        ack;
  logic        core_up;

  // FABRIC SIDE
  oban_sync u_ack_sync (
    .clk   (fab_clk),
    .rst_n (fab_rst_n),
    .d     (ack),
    .q     (ack_sync)
  );

  oban_sync u_core_up_sync (
    .clk   (fab_clk),
    .rst_n (fab_rst_n),
    .d     (core_up),
    .q     (core_up_sync)
  );

  always_comb begin
    fab_next = fab_state;
    fab_count_next = fab_count;
    fab_start = 1'b0;
    acc_done = 1'b0;
    case (fab_state)
      FAB_WAIT: begin
        if (ack_sync) begin
          fab_count_next = '0;
        end else if (fab_count == 4'(FAB_SETTLE - 1)) begin
          fab_next = FAB_IDLE;
        end else begin
          fab_count_next = fab_count + 4'd1;
        end
      end
      FAB_IDLE: begin
        fab_count_next = '0;
        if (acc_valid && core_up_sync) begin
          fab_start = 1'b1;
          fab_next = FAB_REQ;
        end else if (acc_valid) begin
          acc_done = 1'b1;
        end
      end
      FAB_REQ: begin
        if (ack_sync) begin
          acc_done = 1'b1;
          fab_next = FAB_DROP;
        end else if (core_up_sync) begin
          fab_count_next = '0;
        end else if (fab_count == 4'(CORE_DOWN - 1)) begin
          acc_done = 1'b1;
          fab_next = FAB_DROP;
        end else begin
          fab_count_next = fab_count + 4'd1;
        end
      end
      default: begin
        if (!ack_sync) begin
          fab_next = FAB_IDLE;
        end
      end
    endcase
  end

  // The response is the core side's held csr_err and csr_rdata, stable while ack is high. Without ack the core
  // domain is in reset or was not reached, and the access ends in ERROR.
  assign acc_err = !((fab_state == FAB_REQ) && ack_sync) || csr_err;
  assign acc_rdata = csr_rdata;

  always_ff @(posedge fab_clk) begin
    if (!fab_rst_n) begin
      fab_state <= FAB_WAIT;
      fab_count <= '0;
      req <= 1'b0;
    end else begin
      fab_state <= fab_next;
      fab_count <= fab_count_next;
      req <= (fab_next == FAB_REQ);
    end
  end

  // Held fields have no reset: a fabric reset must not change them while the core side may be capturing them.
  oban_clock_gate u_held_gate (
    .clk     (fab_clk),
    .enable  (fab_start),
    .scan_en (scan_en),
    .gclk    (fab_gclk)
  );

  always_ff @(posedge fab_gclk) begin
    held_addr <= acc_addr;
    held_write <= acc_write;
    held_wdata <= acc_wdata;
  end

  // CORE SIDE
  oban_sync u_req_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (req),
    .q     (req_sync)
  );

  always_comb begin
    core_next = core_state;
    core_count_next = core_count;
    core_take = 1'b0;
    case (core_state)
      CORE_WAIT: begin
        if (req_sync) begin
          core_count_next = '0;
        end else if (core_count == 2'(CORE_SETTLE - 1)) begin
          core_next = CORE_IDLE;
        end else begin
          core_count_next = core_count + 2'd1;
        end
      end
      CORE_IDLE: begin
        if (req_sync) begin
          core_take = 1'b1;
          core_next = CORE_BUSY;
        end
      end
      CORE_BUSY: begin
        if (csr_ack) begin
          core_next = CORE_ACK;
        end
      end
      default: begin
        if (!req_sync) begin
          core_next = CORE_IDLE;
        end
      end
    endcase
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_state <= CORE_WAIT;
      core_count <= '0;
      csr_req <= 1'b0;
      ack <= 1'b0;
      core_up <= 1'b0;
    end else begin
      core_state <= core_next;
      core_count <= core_count_next;
      csr_req <= core_take;
      ack <= (core_next == CORE_ACK);
      core_up <= (core_next != CORE_WAIT);
    end
  end

  // Held fields are captured once req_sync shows them stable.
  oban_clock_gate u_take_gate (
    .clk     (core_clk),
    .enable  (core_take),
    .scan_en (scan_en),
    .gclk    (core_gclk)
  );

  always_ff @(posedge core_gclk) begin
    csr_addr <= held_addr;
    csr_write <= held_write;
    csr_wdata <= held_wdata;
  end

endmodule
