// Chain ends with scan_en low: every scan_out port must read 0, as in the RTL
`timescale 1ns/1ps

module scan_out_low_tb;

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
  int          errors;
  logic [15:0] seen_high;

  initial begin
    longest = 0;
    for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
      if (SCAN_LENGTH[chain] > longest) longest = SCAN_LENGTH[chain];
    end
    cycles = longest + EXTRA_BITS;
    errors = 0;
    seen_high = '0;
    $display("scan_out low: %0d chains, %0d shift cycles of %0.1f ns", SCAN_CHAINS, cycles, PERIOD / 1ns);

    // Shift random bits through every chain. In each cycle, with the clocks low so that no
    // register or clock gate changes state, note the chain ends that scan_out shows high, then
    // drop scan_en for half a nanosecond: every scan_out must then read 0.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      scan_in = 16'($urandom);
      #(PERIOD / 2 - 1ns);
      seen_high |= scan_out;
      scan_en = 1'b0;
      #0.5ns;
      if (scan_out !== 16'd0) begin
        errors++;
        if (errors <= REPORT_LIMIT) begin
          $display("NOT HELD LOW cycle %0d: scan_out %b with scan_en low", cycle, scan_out);
        end
      end
      scan_en = 1'b1;
      #0.5ns;
      clk = 1'b1;
      ring_clk = 1'b1;
      #(PERIOD / 2);
      clk = 1'b0;
      ring_clk = 1'b0;
    end

    // A chain end that never showed a 1 in shift would not test its gate
    $display("scan_out low: %0d of %0d cycles not all low, chain ends seen high in shift %b", errors, cycles,
             seen_high);
    if (seen_high !== {SCAN_CHAINS{1'b1}}) begin
      $display("SCAN OUT LOW FAIL");
      $fatal(1, "some chain end never showed a 1 in shift");
    end
    if (errors == 0) begin
      $display("SCAN OUT LOW PASS");
      $finish;
    end
    $display("SCAN OUT LOW FAIL");
    $fatal(1, "%0d cycles with scan_out not all low", errors);
  end

endmodule
