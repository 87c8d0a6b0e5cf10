// Scan shift bench

module scan_bench #(
  parameter int CHAINS = 1
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int MAX_CYCLES = 65536;

  logic clk = 1'b0;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  // Design under test, written for each level by scan_chains.py
  `include "scan_design.svh"

  // Length and polarity of each chain, one word {length, inverted} a line
  logic [31:0] chains [CHAINS];
  int length [CHAINS];
  bit inverted [CHAINS];
  bit history [CHAINS][MAX_CYCLES];
  int compared [CHAINS];
  int mismatches [CHAINS];
  int cycles = 0;
  int margin = 64;
  logic [31:0] state = 32'h1357_9bdf;

  // Shift at 100 MHz
  always #5 clk = ~clk;

  function automatic bit next_bit();
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state[0];
  endfunction

  initial begin
    int failed;
    if ($value$plusargs("margin=%d", margin)) begin
    end
    $readmemh("chains.hex", chains);
    for (int c = 0; c < CHAINS; c++) begin
      if ($isunknown(chains[c]) || chains[c][31:1] == 0) begin
        $display("scan: chain %0d has no length in chains.hex", c);
        $display("FAIL scan bench");
        $finish;
      end
      length[c] = int'(chains[c][31:1]);
      inverted[c] = chains[c][0];
      compared[c] = 0;
      mismatches[c] = 0;
      if (length[c] + margin > cycles) begin
        cycles = length[c] + margin;
      end
    end
    if (cycles > MAX_CYCLES) begin
      $display("scan: %0d cycles exceed the bench's %0d", cycles, MAX_CYCLES);
      $display("FAIL scan bench");
      $finish;
    end
    $display("scan: %0d chains, shifting %0d cycles", CHAINS, cycles);
    $fflush;

    // Compare each output with the bit sent a chain length earlier, then send the next bit
    for (int t = 0; t < cycles; t++) begin
      @(negedge clk);
      for (int c = 0; c < CHAINS; c++) begin
        if (t >= length[c]) begin
          compared[c]++;
          if (scan_out[c] !== (history[c][t - length[c]] ^ inverted[c])) begin
            mismatches[c]++;
            if (mismatches[c] <= 3) begin
              $display("scan: chain %0d cycle %0d gives %b, expected %b", c, t, scan_out[c],
                       history[c][t - length[c]] ^ inverted[c]);
            end
          end
        end
        history[c][t] = next_bit();
        scan_in[c] = history[c][t];
      end
      if (t % 500 == 499) begin
        $display("scan: cycle %0d of %0d", t + 1, cycles);
        $fflush;
      end
    end

    // Verdict
    failed = 0;
    for (int c = 0; c < CHAINS; c++) begin
      $display("scan: chain %0d, %0d flops, inversion %0d, %0d bits compared, %0d mismatches", c, length[c],
               inverted[c], compared[c], mismatches[c]);
      if (mismatches[c] != 0 || compared[c] == 0) begin
        failed++;
      end
    end
    $display("FIGURE scan_failed_chains %0d", failed);
    if (failed == 0) begin
      $display("PASS scan bench");
    end else begin
      $display("FAIL scan bench");
    end
    $finish;
  end

endmodule
