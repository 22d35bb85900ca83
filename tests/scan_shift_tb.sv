// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

  `include "scan_chains.svh"

  localparam int SHIFTED = LONGEST + 64;

  logic clock = 1'b0;
  logic sync = 1'b0;
  logic test_mode = 1'b1;
  logic scan_en = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  bit pattern [CHAINS][SHIFTED];
  int mismatches [CHAINS];
  int first_mismatch [CHAINS];
  int checked [CHAINS];
  bit failed = 1'b0;

  scan_dut u_dut (
    .clock     (clock),
    .sync      (sync),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  always #5 clock = ~clock;

  // Fill each chain's pattern from its own xorshift generator
  task automatic make_patterns();
    for (int chain = 0; chain < CHAINS; chain++) begin
      bit [31:0] state = 32'h9e3779b9 ^ (32'h01000193 * (chain + 1));
      for (int bit_index = 0; bit_index < SHIFTED; bit_index++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        pattern[chain][bit_index] = state[0];
      end
      mismatches[chain] = 0;
      first_mismatch[chain] = -1;
      checked[chain] = 0;
    end
  endtask

  // Compare every scan output with its pattern, delayed by the chain length
  task automatic check_outputs(int cycle);
    for (int chain = 0; chain < CHAINS; chain++) begin
      int bit_index = cycle - length[chain];
      if (bit_index >= 0 && bit_index < SHIFTED) begin
        checked[chain]++;
        if (scan_out[chain] !== (pattern[chain][bit_index] ^ invert[chain])) begin
          if (mismatches[chain] == 0) begin
            first_mismatch[chain] = bit_index;
            $display("chain %0d: first mismatch at bit %0d, expected %b, got %b", chain, bit_index,
                     pattern[chain][bit_index] ^ invert[chain], scan_out[chain]);
          end
          mismatches[chain]++;
        end
      end
    end
  endtask

  initial begin
    $timeformat(-9, 0, " ns", 0);
    make_patterns();

    // Bring the divider up with one sync pulse
    $display("scan_shift: test_mode high, one sync pulse");
    repeat (4) @(negedge clock);
    sync = 1'b1;
    @(negedge clock);
    sync = 1'b0;
    repeat (8) @(negedge clock);

    // Shift the patterns through, then flush the longest chain
    scan_en = 1'b1;
    $display("scan_shift: shifting %0d bits into %0d chains at 100 MHz", SHIFTED, CHAINS);
    for (int cycle = 0; cycle < SHIFTED + LONGEST; cycle++) begin
      check_outputs(cycle);
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = cycle < SHIFTED ? pattern[chain][cycle] : 1'b0;
      end
      @(negedge clock);
      if (cycle % 512 == 511) begin
        $display("scan_shift: %0d cycles at %0t", cycle + 1, $time);
      end
    end

    // Report each chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      string polarity;
      string first;
      polarity = invert[chain] ? "inverted" : "true";
      first = "none";
      if (mismatches[chain] > 0) begin
        first = $sformatf("bit %0d", first_mismatch[chain]);
      end
      if (mismatches[chain] > 0 || checked[chain] != SHIFTED) begin
        failed = 1'b1;
      end
      $display("chain %2d: length %5d, output %-8s, %0d bits shifted, %0d checked, %0d mismatches, first mismatch %s",
               chain, length[chain], polarity, SHIFTED, checked[chain], mismatches[chain], first);
    end
    if (failed) begin
      $display("SCAN SHIFT FAIL");
    end else begin
      $display("SCAN SHIFT PASS");
    end
    $finish;
  end

endmodule
