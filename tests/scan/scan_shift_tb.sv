// Scan shift through every chain of one level
`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int LIMIT = 256;
  localparam int CYCLES = 3 * LIMIT + 8;
  localparam int MIN_OVERLAP = 64;

  logic shift_clk = 1'b0;
  logic [`SCAN_PORTS-1:0] scan_in_bits = '0;
  wire [`SCAN_PORTS-1:0] scan_out_bits;

  // Level instance in shift mode, written by scan_shift.tcl, which also
  // defines SCAN_PORTS, CHAINS, FLOPS and LENGTHS (the chain report's)
  `include "scan_shift_dut.svh"

  int expected [`CHAINS] = '{`LENGTHS};
  bit sent [`CHAINS][CYCLES];
  bit seen [`CHAINS][CYCLES];

  // 100 MHz shift clock
  initial begin
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < `CHAINS; chain++) begin
        sent[chain][cycle] = 1'($urandom);
        scan_in_bits[chain] = sent[chain][cycle];
      end
      #1;
      for (int chain = 0; chain < `CHAINS; chain++) begin
        seen[chain][cycle] = scan_out_bits[chain];
      end
      #4 shift_clk = 1'b1;
      #5 shift_clk = 1'b0;
    end
    check();
  end

  // Chain length as the delay at which scan_out follows scan_in. SDFH
  // shifts through QN, so an odd length returns the bits inverted.
  function automatic int measure(int chain);
    for (int delay = 0; delay <= CYCLES - MIN_OVERLAP; delay++) begin
      bit match = 1'b1;
      for (int cycle = delay; cycle < CYCLES && match; cycle++) begin
        if (seen[chain][cycle] != (sent[chain][cycle - delay] ^ delay[0])) match = 1'b0;
      end
      if (match) return delay;
    end
    return -1;
  endfunction

  task automatic check();
    int failures = 0;
    int total = 0;
    for (int chain = 0; chain < `CHAINS; chain++) begin
      int length = measure(chain);
      if (length < 0) begin
        $display("chain %0d: BROKEN, scan_out never follows scan_in", chain);
        failures++;
      end else begin
        total += length;
        if (length > LIMIT) begin
          $display("chain %0d: %0d flops, over the limit of %0d", chain, length, LIMIT);
          failures++;
        end else if (length != expected[chain]) begin
          $display("chain %0d: %0d flops, the chain report says %0d", chain, length, expected[chain]);
          failures++;
        end else begin
          $display("chain %0d: %0d flops", chain, length);
        end
      end
    end
    if (failures == 0 && total != `FLOPS) begin
      $display("chains hold %0d flops, the netlist has %0d scan flops", total, `FLOPS);
      failures++;
    end
    if (failures == 0) $display("SCAN SHIFT PASS: %0d chains, %0d flops", `CHAINS, total);
    else $display("SCAN SHIFT FAIL: %0d errors", failures);
    $finish;
  endtask

endmodule
