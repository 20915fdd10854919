// Shifts a pattern through every scan chain of the placed netlist and checks it at each scan_out.
`timescale 1ns/1ps

module scan_tb;

`include "scan_setup.svh"

localparam PERIOD = 10;
localparam ORDER_SAMPLES = 16;

// CLOCKS
initial begin
  core_clk = 0;
  fab_clk = 0;
  forever begin
    #(PERIOD / 2);
    core_clk = ~core_clk;
    fab_clk = ~fab_clk;
  end
end

// PATTERNS
// Every chain gets its own pattern, so that two chains of equal length that are crossed do not pass.
reg [PATTERN-1:0] pattern [0:CHAINS-1];
integer seed;
integer chain;
integer bit_index;

initial begin
  for (chain = 0; chain < CHAINS; chain = chain + 1) begin
    seed = 7919 * (chain + 1);
    for (bit_index = 0; bit_index < PATTERN; bit_index = bit_index + 1) begin
      if (bit_index < 32)
        pattern[chain][bit_index] = (bit_index == chain + 4);
      else if (bit_index < 48)
        pattern[chain][bit_index] = (bit_index != chain + 32);
      else
        pattern[chain][bit_index] = $random(seed);
    end
  end
end

// ORDER
// A flop off its listed position shows the wrong bit in about half of the samples, so several are taken.
integer order_errors [0:CHAINS-1];
integer first_order_error [0:CHAINS-1];

task order_fault(input integer faulty_chain, input integer position);
begin
  if (order_errors[faulty_chain] == 0)
    first_order_error[faulty_chain] = position;
  order_errors[faulty_chain] = order_errors[faulty_chain] + 1;
end
endtask

`include "scan_order.svh"

// SHIFT AND CHECK
// The value entered before edge k leaves scan_out after edge k + length - 1, inverted once per stage.
integer cycle;
integer expected;
integer errors [0:CHAINS-1];
integer first_error [0:CHAINS-1];
integer passed;

initial begin
  core_rst_n = 0;
  fab_rst_n = 0;
  scan_in = 0;
  for (chain = 0; chain < CHAINS; chain = chain + 1) begin
    errors[chain] = 0;
    first_error[chain] = -1;
    order_errors[chain] = 0;
    first_order_error[chain] = -1;
  end
  repeat (4) @(negedge core_clk);
  core_rst_n = 1;
  fab_rst_n = 1;
  repeat (4) @(negedge core_clk);

  for (cycle = 0; cycle < PATTERN + LONGEST; cycle = cycle + 1) begin
    @(negedge core_clk);
    if (cycle >= LONGEST + 10 && cycle < LONGEST + 10 + ORDER_SAMPLES)
      check_order(cycle);
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      if (cycle >= length[chain] && cycle < PATTERN + length[chain]) begin
        expected = pattern[chain][cycle - length[chain]] ^ length[chain][0];
        if (scan_out[chain] !== expected[0]) begin
          if (errors[chain] == 0)
            first_error[chain] = cycle - length[chain];
          errors[chain] = errors[chain] + 1;
        end
      end
      scan_in[chain] = (cycle < PATTERN) ? pattern[chain][cycle] : 1'b0;
    end
  end

  passed = 0;
  for (chain = 0; chain < CHAINS; chain = chain + 1) begin
    if (errors[chain] == 0 && order_errors[chain] == 0) begin
      $display("chain %0d %0s length %0d: pass, %0d bits intact, every flop in its listed position", chain,
               clock_name[chain], length[chain], PATTERN);
      passed = passed + 1;
    end else begin
      $display("chain %0d %0s length %0d: FAIL, %0d of %0d bits wrong at scan_out (first bit %0d), %0d of %0d flop samples off the listed order (first position %0d)",
               chain, clock_name[chain], length[chain], errors[chain], PATTERN, first_error[chain],
               order_errors[chain], ORDER_SAMPLES * length[chain], first_order_error[chain]);
    end
  end
  $display("scan_tb: done, %0d passed, %0d failed", passed, CHAINS - passed);
  $finish;
end

endmodule
