`timescale 1ns/1ps

// chains.svh (written by scripts/scan_shift.sh) gives CHAINS, chain_length()
// and INVERTING from the scan stage's chain list
module scan_shift_tb;

  `include "chains.svh"

  localparam real PERIOD_NS = 10.0;
  localparam int EXTRA = 200;

  logic core_clk = 1'b0;
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;

  terryn_spp dut (
    .core_clk  (core_clk),
    .rst_n     (1'b1),
    .test_mode (1'b1),
    .scan_en   (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out),
    .in_valid  (1'b0),
    .in_start  (1'b0),
    .in_end    (1'b0),
    .in_empty  ('0),
    .in_src_port ('0),
    .in_data   ('0)
  );

  always #(PERIOD_NS / 2) core_clk = ~core_clk;

  int longest;
  int cycles;
  localparam int MAX_CYCLES = 4096;
  logic [15:0] applied [MAX_CYCLES];
  logic [15:0] word;
  logic [31:0] lfsr [16];
  int errors [16];
  int checked [16];
  int failed;
  int source;
  logic expected;

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (chain_length(chain) > longest) longest = chain_length(chain);
      lfsr[chain] = 32'h1234_5678 ^ (32'h9e37_79b9 * (chain + 1));
      errors[chain] = 0;
      checked[chain] = 0;
    end
    cycles = longest + EXTRA;
    if (cycles > MAX_CYCLES) $fatal(1, "scan_shift: chains of %0d flops exceed the bench", longest);

    // scan_in changes and scan_out is sampled at each falling edge
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge core_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        source = cycle - chain_length(chain);
        if (source >= 0) begin
          word = applied[source];
          expected = word[chain] ^ INVERTING[chain];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            if (errors[chain] < 3)
              $display("scan_shift: chain %0d cycle %0d scan_out %b, expected %b", chain, cycle,
                       scan_out[chain], expected);
            errors[chain]++;
          end
        end
        lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
        scan_in[chain] = lfsr[chain][0];
      end
      applied[cycle] = scan_in;
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan_shift: chain %0d length %0d inverting %0d checked %0d errors %0d", chain, chain_length(chain),
               INVERTING[chain], checked[chain], errors[chain]);
      if (errors[chain] != 0 || checked[chain] < EXTRA) failed++;
    end
    if (failed == 0) $display("SCAN_SHIFT PASS %0d chains", CHAINS);
    else $display("SCAN_SHIFT FAIL %0d of %0d chains", failed, CHAINS);
    $finish;
  end

endmodule
