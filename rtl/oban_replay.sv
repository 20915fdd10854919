// Replay ring with its payload writes, span read sequencer and read beat registers.
module oban_replay
  import oban_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // Payload beats from the intake
  input  logic                wr_v,
  input  logic [8:0]          wr_beat,
  input  logic [255:0]        wr_data,

  // Picked spans from the scheduler
  input  logic                grant_v,
  input  logic [TAG_BITS-1:0] grant_tag,
  input  logic [2:0]          grant_engine,
  input  logic [63:0]         grant_desc,
  output logic                grant_ready,

  // Ring beats to the aligner
  output logic                rd_v,
  output logic [511:0]        rd_data,
  output logic [4:0]          rd_shift,
  output logic                rd_first,
  output logic                rd_last,
  output logic [5:0]          rd_bytes,
  output logic [TAG_BITS-1:0] rd_tag,
  output logic [2:0]          rd_engine,
  output logic [19:0]         rd_flow,
  output logic [15:0]         rd_rule
);

  // SPAN SEQUENCER STATE
  logic                span_valid;
  logic [8:0]          span_beat;              // next ring beat to read
  logic [3:0]          span_reads;             // ring reads left
  logic [3:0]          span_outs;              // output beats left
  logic                span_first;
  logic                span_last_read;
  logic [4:0]          span_lane;
  logic [4:0]          span_tail;              // bytes of the last output beat, minus one
  logic [TAG_BITS-1:0] span_tag;
  logic [2:0]          span_engine;
  logic [19:0]         span_flow;
  logic [15:0]         span_rule;

  logic                pend_valid;
  logic [TAG_BITS-1:0] pend_tag;
  logic [2:0]          pend_engine;
  logic [19:0]         pend_flow;
  logic [15:0]         pend_rule;
  logic [13:0]         pend_offset;
  logic [7:0]          pend_length;

  // NEW SPAN
  // A span starts from the pending register if one waits there, else from the grant of this cycle.
  logic [TAG_BITS-1:0] new_tag;
  logic [2:0]          new_engine;
  logic [19:0]         new_flow;
  logic [15:0]         new_rule;
  logic [13:0]         new_offset;
  logic [7:0]          new_length;
  logic [3:0]          new_reach;              // last ring beat of the span, from its first
  logic [3:0]          new_reads;
  logic [3:0]          new_outs;
  logic                new_last_read;

  assign new_tag = pend_valid ? pend_tag : grant_tag;
  assign new_engine = pend_valid ? pend_engine : grant_engine;
  assign new_flow = pend_valid ? pend_flow : grant_desc[FLOW_MSB:FLOW_LSB];
  assign new_rule = pend_valid ? pend_rule : grant_desc[RULE_MSB:RULE_LSB];
  assign new_offset = pend_valid ? pend_offset : grant_desc[OFFSET_MSB:OFFSET_LSB];
  assign new_length = pend_valid ? pend_length : grant_desc[LENGTH_MSB:LENGTH_LSB];

  assign new_reach = 4'(({4'b0000, new_offset[4:0]} + {1'b0, new_length}) >> 5);
  assign new_reads = new_reach + 4'd1;
  assign new_outs = {1'b0, new_length[7:5]} + 4'd1;
  assign new_last_read = (new_reach == 4'd0);

  // SPAN READ THIS CYCLE
  // With no span in progress the grant is read in the cycle it arrives.
  logic                view_valid;
  logic [8:0]          view_beat;
  logic [3:0]          view_reads;
  logic [3:0]          view_outs;
  logic                view_first;
  logic                view_last_read;
  logic                view_last_out;
  logic [4:0]          view_lane;
  logic [4:0]          view_tail;
  logic [TAG_BITS-1:0] view_tag;
  logic [2:0]          view_engine;
  logic [19:0]         view_flow;
  logic [15:0]         view_rule;

  assign view_valid = span_valid | grant_v;
  assign view_beat = span_valid ? span_beat : new_offset[13:5];
  assign view_reads = span_valid ? span_reads : new_reads;
  assign view_outs = span_valid ? span_outs : new_outs;
  assign view_first = span_valid ? span_first : 1'b1;
  assign view_last_read = span_valid ? span_last_read : new_last_read;
  assign view_last_out = (view_outs == 4'd1);
  assign view_lane = span_valid ? span_lane : new_offset[4:0];
  assign view_tail = span_valid ? span_tail : new_length[4:0];
  assign view_tag = span_valid ? span_tag : new_tag;
  assign view_engine = span_valid ? span_engine : new_engine;
  assign view_flow = span_valid ? span_flow : new_flow;
  assign view_rule = span_valid ? span_rule : new_rule;

  // RING ARBITRATION
  // A write that waited a cycle goes first and stalls a read of its bank. A read beats a new write to
  // its bank, which then waits one cycle in its write register. Since a span's beats alternate banks,
  // only its first read can stall, and the rest follow one a cycle.
  logic       read_bank;
  logic       read_go;
  logic [1:0] write_valid;
  logic [1:0] write_waited;
  logic [1:0] write_go;
  logic [1:0] bank_read;

  assign read_bank = view_beat[0];
  assign read_go = view_valid & !write_waited[read_bank];

  assign bank_read[0] = read_go & !read_bank;
  assign bank_read[1] = read_go & read_bank;
  assign write_go = write_valid & ~bank_read;

  // SEQUENCER UPDATE
  // At most two spans are held, the one being read and one pending. The ready flag counts a grant
  // that may arrive in the next cycle, so a grant always finds room.
  logic span_finish;
  logic span_continues;
  logic span_load;
  logic span_start;
  logic pend_load;
  logic span_valid_next;
  logic pend_valid_next;

  assign span_finish = read_go & view_last_read;
  assign span_continues = view_valid & !span_finish;
  assign span_load = span_finish & (pend_valid | (span_valid & grant_v));
  assign span_start = span_load | (grant_v & !span_valid);
  assign pend_load = span_continues & span_valid & grant_v;
  assign span_valid_next = span_continues | span_load;
  assign pend_valid_next = pend_load | (pend_valid & span_continues);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      span_valid <= 1'b0;
      pend_valid <= 1'b0;
      grant_ready <= 1'b0;
    end else begin
      span_valid <= span_valid_next;
      pend_valid <= pend_valid_next;
      grant_ready <= !span_valid_next | (!pend_valid_next & !grant_ready);
    end
  end

  // Read position, updated in every cycle with a span
  logic position_clk;

  oban_clock_gate u_position_gate (
    .clk     (clk),
    .enable  (view_valid),
    .scan_en (scan_en),
    .gclk    (position_clk)
  );

  always_ff @(posedge position_clk) begin
    if (span_continues) begin
      span_beat <= read_go ? view_beat + 9'd1 : view_beat;
      span_reads <= read_go ? view_reads - 4'd1 : view_reads;
      span_outs <= (read_go && view_outs != 4'd0) ? view_outs - 4'd1 : view_outs;
      span_first <= view_first & !read_go;
      span_last_read <= read_go ? (view_reads == 4'd2) : view_last_read;
    end else begin
      span_beat <= new_offset[13:5];
      span_reads <= new_reads;
      span_outs <= new_outs;
      span_first <= 1'b1;
      span_last_read <= new_last_read;
    end
  end

  // Span fields, loaded when a span starts
  logic span_clk;

  oban_clock_gate u_span_gate (
    .clk     (clk),
    .enable  (span_start),
    .scan_en (scan_en),
    .gclk    (span_clk)
  );

  always_ff @(posedge span_clk) begin
    span_lane <= new_offset[4:0];
    span_tail <= new_length[4:0];
    span_tag <= new_tag;
    span_engine <= new_engine;
    span_flow <= new_flow;
    span_rule <= new_rule;
  end

  // Pending span
  logic pend_clk;

  oban_clock_gate u_pend_gate (
    .clk     (clk),
    .enable  (pend_load),
    .scan_en (scan_en),
    .gclk    (pend_clk)
  );

  always_ff @(posedge pend_clk) begin
    pend_tag <= grant_tag;
    pend_engine <= grant_engine;
    pend_flow <= grant_desc[FLOW_MSB:FLOW_LSB];
    pend_rule <= grant_desc[RULE_MSB:RULE_LSB];
    pend_offset <= grant_desc[OFFSET_MSB:OFFSET_LSB];
    pend_length <= grant_desc[LENGTH_MSB:LENGTH_LSB];
  end

  // WRITE REGISTERS
  // Ring beat b waits in the write register of bank b[0]. Beats alternate banks, so each register
  // is written to its macro before the next beat of its bank arrives.
  logic [1:0]   write_take;
  logic [7:0]   write_addr_b0;
  logic [7:0]   write_addr_b1;
  logic [255:0] write_data_b0;
  logic [255:0] write_data_b1;
  logic         write_clk_b0;
  logic         write_clk_b1;
  logic [255:0] ring_rdata_b0;
  logic [255:0] ring_rdata_b1;

  assign write_take[0] = wr_v & !wr_beat[0];
  assign write_take[1] = wr_v & wr_beat[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 2'b00;
      write_waited <= 2'b00;
    end else begin
      write_valid <= write_take | (write_valid & ~write_go);
      write_waited <= write_valid & ~write_go;
    end
  end

  oban_clock_gate u_write_gate_b0 (
    .clk     (clk),
    .enable  (write_take[0]),
    .scan_en (scan_en),
    .gclk    (write_clk_b0)
  );

  always_ff @(posedge write_clk_b0) begin
    write_addr_b0 <= wr_beat[8:1];
    write_data_b0 <= wr_data;
  end

  oban_clock_gate u_write_gate_b1 (
    .clk     (clk),
    .enable  (write_take[1]),
    .scan_en (scan_en),
    .gclk    (write_clk_b1)
  );

  always_ff @(posedge write_clk_b1) begin
    write_addr_b1 <= wr_beat[8:1];
    write_data_b1 <= wr_data;
  end

  // RING BANKS
  oban_ring_ram u_ring_b0 (
    .clk     (clk),
    .scan_en (scan_en),
    .en      (write_go[0] | bank_read[0]),
    .we      (write_go[0]),
    .addr    (write_go[0] ? write_addr_b0 : view_beat[8:1]),
    .wdata   (write_data_b0),
    .rdata   (ring_rdata_b0)
  );

  oban_ring_ram u_ring_b1 (
    .clk     (clk),
    .scan_en (scan_en),
    .en      (write_go[1] | bank_read[1]),
    .we      (write_go[1]),
    .addr    (write_go[1] ? write_addr_b1 : view_beat[8:1]),
    .wdata   (write_data_b1),
    .rdata   (ring_rdata_b1)
  );

  // READ STAGE
  // Each read carries the output beat whose first byte its ring beat holds. The extra read at the end
  // of an unaligned span carries none.
  logic                read_valid;
  logic                read_bank_q;
  logic                read_emit;
  logic                read_first;
  logic                read_last;
  logic [5:0]          read_bytes;
  logic [4:0]          read_lane;
  logic [TAG_BITS-1:0] read_tag;
  logic [2:0]          read_engine;
  logic [19:0]         read_flow;
  logic [15:0]         read_rule;
  logic                read_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= read_go;
    end
  end

  oban_clock_gate u_read_gate (
    .clk     (clk),
    .enable  (read_go),
    .scan_en (scan_en),
    .gclk    (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_bank_q <= read_bank;
    read_emit <= (view_outs != 4'd0);
    read_first <= view_first;
    read_last <= view_last_out;
    read_bytes <= view_last_out ? {1'b0, view_tail} + 6'd1 : 6'd32;
    read_lane <= view_lane;
    read_tag <= view_tag;
    read_engine <= view_engine;
    read_flow <= view_flow;
    read_rule <= view_rule;
  end

  // HIGH BEAT REGISTER
  // Holds the newest ring beat. Its output beat leaves in the next cycle, together with the next ring
  // beat of the span, which the read that follows without a gap has brought by then.
  logic                high_emit;
  logic                high_first;
  logic                high_last;
  logic [5:0]          high_bytes;
  logic [4:0]          high_lane;
  logic [TAG_BITS-1:0] high_tag;
  logic [2:0]          high_engine;
  logic [19:0]         high_flow;
  logic [15:0]         high_rule;
  logic [255:0]        high_data;
  logic                high_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      high_emit <= 1'b0;
    end else begin
      high_emit <= read_valid & read_emit;
    end
  end

  oban_clock_gate u_high_gate (
    .clk     (clk),
    .enable  (read_valid),
    .scan_en (scan_en),
    .gclk    (high_clk)
  );

  always_ff @(posedge high_clk) begin
    high_data <= read_bank_q ? ring_rdata_b1 : ring_rdata_b0;
    high_first <= read_first;
    high_last <= read_last;
    high_bytes <= read_bytes;
    high_lane <= read_lane;
    high_tag <= read_tag;
    high_engine <= read_engine;
    high_flow <= read_flow;
    high_rule <= read_rule;
  end

  // LOW BEAT REGISTER AND RD STREAM
  logic [255:0] low_data;
  logic         low_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_v <= 1'b0;
    end else begin
      rd_v <= high_emit;
    end
  end

  oban_clock_gate u_low_gate (
    .clk     (clk),
    .enable  (high_emit),
    .scan_en (scan_en),
    .gclk    (low_clk)
  );

  always_ff @(posedge low_clk) begin
    low_data <= high_data;
    rd_shift <= high_lane;
    rd_first <= high_first;
    rd_last <= high_last;
    rd_bytes <= high_bytes;
    rd_tag <= high_tag;
    rd_engine <= high_engine;
    rd_flow <= high_flow;
    rd_rule <= high_rule;
  end

  assign rd_data = {high_data, low_data};

endmodule
