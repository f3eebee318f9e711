// Scan shift testbench
`timescale 1ns/1ps

module scan_shift_tb;

  `include "chains.svh"

  localparam realtime PERIOD = 10ns;
  localparam int EXTRA_BITS = 64;
  localparam int REPORT_LIMIT = 4;

  logic        clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        ring_rst_n = 1'b1;
  logic        scan_en = 1'b1;
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;
  wire         dpd_valid;
  wire  [63:0] dpd_data;
  wire         ring_out_valid;
  wire  [7:0]  ring_out_data;

  irbis_cfr dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .duc_valid      (1'b0),
    .duc_data       (64'd0),
    .dpd_valid      (dpd_valid),
    .dpd_data       (dpd_data),
    .dpd_thr_valid  (1'b0),
    .dpd_thr_sel    (4'd0),
    .dpd_thr_value  (16'd0),
    .sym_strobe     (8'd0),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (1'b0),
    .ring_in_data   (8'd0),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  int          longest;
  int          cycles;
  logic [15:0] driven [];
  int          compared [SCAN_CHAINS];
  int          mismatches [SCAN_CHAINS];
  int          total_mismatches;
  logic        expected;

  initial begin
    // Size the run from the longest chain
    if (SCAN_CHAINS != $bits(scan_in)) begin
      $display("SCAN SHIFT FAIL: %0d chains traced, %0d scan ports", SCAN_CHAINS, $bits(scan_in));
      $fatal(1, "chain count does not match the scan ports");
    end
    longest = 0;
    for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
      if (SCAN_LENGTH[chain] > longest) longest = SCAN_LENGTH[chain];
      compared[chain] = 0;
      mismatches[chain] = 0;
    end
    cycles = longest + EXTRA_BITS;
    driven = new[cycles];
    $display("scan shift: %0d chains, longest %0d flops, %0d shift cycles of %0.1f ns", SCAN_CHAINS, longest,
             cycles, PERIOD / 1ns);

    // Shift a random pattern into every chain at once
    for (int cycle = 0; cycle < cycles; cycle++) begin
      driven[cycle] = 16'($urandom);
      scan_in = driven[cycle];
      #(PERIOD / 2 - 1ns);

      // Compare each chain's output with the bit driven its length earlier
      for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
        if (cycle >= SCAN_LENGTH[chain]) begin
          expected = driven[cycle - SCAN_LENGTH[chain]][chain] ^ SCAN_INVERTS[chain];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            if (mismatches[chain] <= REPORT_LIMIT) begin
              $display("MISMATCH chain %0d cycle %0d: scan_out %b, expected %b (bit driven in cycle %0d)",
                       chain, cycle, scan_out[chain], expected, cycle - SCAN_LENGTH[chain]);
            end
          end
        end
      end

      #1ns;
      clk = 1'b1;
      ring_clk = 1'b1;
      #(PERIOD / 2);
      clk = 1'b0;
      ring_clk = 1'b0;
      if ((cycle + 1) % 500 == 0) begin
        $display("scan shift: %0d of %0d cycles, %0.0f ns", cycle + 1, cycles, $realtime / 1ns);
      end
    end

    // Summarize every chain
    total_mismatches = 0;
    for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
      $display("chain %2d: %5d flops, %s, %5d bits compared, %0d mismatches", chain, SCAN_LENGTH[chain],
               SCAN_INVERTS[chain] ? "inverting" : "in phase", compared[chain], mismatches[chain]);
      total_mismatches += mismatches[chain];
      if (compared[chain] < EXTRA_BITS) total_mismatches++;
    end
    if (total_mismatches == 0) begin
      $display("SCAN SHIFT PASS");
      $finish;
    end
    $display("SCAN SHIFT FAIL");
    $fatal(1, "%0d scan bits differ", total_mismatches);
  end

endmodule
