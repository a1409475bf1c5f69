`timescale 1ns/1ps

module scan_tb;
  `include "chains.svh"

  localparam int PATTERN = 64;
  localparam real HALF = 2.5;

  logic gpu_clk = 1'b0;
  logic fab_clk = 1'b0;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  // the checked netlist
  `include "dut.svh"

  // The functional mode's two-cycle path from scan_en holds only while the enable keeps each value for two
  // gpu_clk cycles on either side of a change.
  logic settled = 1'b0;

  property enable_held;
    @(posedge gpu_clk) disable iff (!settled)
      $changed(scan_en) |-> $past(scan_en, 1) == $past(scan_en, 2) ##1 $stable(scan_en);
  endproperty

  enable_held_check: assert property (enable_held)
    else $error("scan_en changed at %0t within two gpu_clk cycles of its previous change", $time);

  // Both clocks run at 100 MHz, fab_clk a quarter period behind, and the inputs change while both are low.
  task automatic cycle();
    gpu_clk = 1'b1;
    #(HALF) fab_clk = 1'b1;
    #(HALF) gpu_clk = 1'b0;
    #(HALF) fab_clk = 1'b0;
    #(HALF);
  endtask

  int unsigned lfsr = 32'h1;
  int errors = 0;
  int checked [CHAINS];
  int mismatches [CHAINS];
  bit expected [CHAINS][$];

  function automatic bit next_bit();
    lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
    return lfsr[0];
  endfunction

  // shift a fresh pattern through every chain and compare what leaves each one
  task automatic shift(string phase);
    for (int chain = 0; chain < CHAINS; chain++) begin
      expected[chain].delete();
      checked[chain] = 0;
    end
    for (int step = 1; step <= LONGEST + PATTERN; step++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = next_bit();
        expected[chain].push_back(scan_in[chain] ^ INVERTED[chain]);
      end
      cycle();
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (step < LENGTH[chain] || checked[chain] >= PATTERN)
          continue;
        if (scan_out[chain] !== expected[chain].pop_front()) begin
          if (mismatches[chain] < 5)
            $display("MISMATCH %s chain %0d after %0d shifts: scan_out %b", phase, chain, step, scan_out[chain]);
          mismatches[chain]++;
          errors++;
        end
        checked[chain]++;
      end
    end
    for (int chain = 0; chain < CHAINS; chain++)
      if (checked[chain] != PATTERN) begin
        $display("MISMATCH %s chain %0d: %0d of %0d bits compared", phase, chain, checked[chain], PATTERN);
        mismatches[chain]++;
        errors++;
      end
  endtask

  int capture_cycles = 2;

  initial begin
    void'($value$plusargs("capture_cycles=%d", capture_cycles));
    repeat (2) cycle();
    settled = 1'b1;

    shift("first shift");

    // one capture window in functional mode, then a second shift that unloads it and loads a new pattern
    scan_en = 1'b0;
    repeat (capture_cycles) cycle();
    scan_en = 1'b1;
    repeat (2) cycle();
    shift("second shift");

    for (int chain = 0; chain < CHAINS; chain++)
      $display("SCAN chain %0d: %0d flops, %s, %0d mismatches", chain, LENGTH[chain],
               INVERTED[chain] ? "inverting" : "not inverting", mismatches[chain]);
    if (errors == 0)
      $display("SCAN PASS");
    else
      $display("SCAN FAIL: %0d mismatches", errors);
    $finish;
  end
endmodule
