// Reset check testbench
`timescale 1ns/1ps

module reset_check_tb;

  localparam realtime CLK_PERIOD = 0.678168ns;
  localparam realtime RING_PERIOD = 10ns;
  localparam realtime RING_OFFSET = 3.7ns;
  localparam int SETTLE_CYCLES = 8;
  localparam int REPORT_LIMIT = 4;

  logic        clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        ring_rst_n = 1'b0;
  wire         dpd_valid;
  wire  [63:0] dpd_data;
  wire         ring_out_valid;
  wire  [7:0]  ring_out_data;
  wire  [15:0] scan_out;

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
    .scan_en        (1'b0),
    .scan_in        (16'd0),
    .scan_out       (scan_out)
  );

  // Run both clocks at their functional periods, out of phase
  always #(CLK_PERIOD / 2) clk = ~clk;

  initial begin
    #(RING_OFFSET);
    forever #(RING_PERIOD / 2) ring_clk = ~ring_clk;
  end

  realtime core_reset;
  realtime ring_reset;
  realtime check_length;
  realtime check_start;
  realtime check_end;
  bit      checking;
  int      edges;
  int      unknown;
  int      data_unknown;
  int      unknown_edges [string];
  realtime first_unknown [string];
  logic [15:0] scan_unknown = '0;

  // Report one control output that is not 0 or 1
  task automatic check(string name, bit known, string value, string clock);
    if (!known) begin
      unknown++;
      if (!unknown_edges.exists(name)) begin
        unknown_edges[name] = 0;
        first_unknown[name] = $realtime;
      end
      unknown_edges[name]++;
      if (unknown <= REPORT_LIMIT) begin
        $display("UNKNOWN %s = %s at %s edge, %0.3f ns", name, value, clock, $realtime / 1ns);
      end
    end
  endtask

  task automatic check_outputs(string clock);
    edges++;
    check("dpd_valid", !$isunknown(dpd_valid), $sformatf("%b", dpd_valid), clock);
    check("dpd_data", !$isunknown(dpd_data), $sformatf("%h", dpd_data), clock);
    check("ring_out_valid", !$isunknown(ring_out_valid), $sformatf("%b", ring_out_valid), clock);
    check("scan_out", !$isunknown(scan_out), $sformatf("%b", scan_out), clock);
    for (int chain = 0; chain < $bits(scan_out); chain++) begin
      if ($isunknown(scan_out[chain])) scan_unknown[chain] = 1'b1;
    end
    if ($isunknown(ring_out_data)) data_unknown++;
  endtask

  always @(posedge clk) if (checking) check_outputs("clk");
  always @(posedge ring_clk) if (checking) check_outputs("ring_clk");

  initial begin
    // Hold both resets for their minimum lengths
    if (!$value$plusargs("core_reset_ns=%f", core_reset)) core_reset = 60;
    if (!$value$plusargs("ring_reset_ns=%f", ring_reset)) ring_reset = 80;
    if (!$value$plusargs("check_ns=%f", check_length)) check_length = 3000;
    core_reset *= 1ns;
    ring_reset *= 1ns;
    check_length *= 1ns;
    $display("reset check: rst_n low for %0.1f ns, ring_rst_n low for %0.1f ns, from an unknown state",
             core_reset / 1ns, ring_reset / 1ns);
    fork
      #(core_reset) rst_n = 1'b1;
      #(ring_reset) ring_rst_n = 1'b1;
    join

    // Check every edge from a few cycles after both resets end
    check_start = (core_reset + SETTLE_CYCLES * CLK_PERIOD > ring_reset + SETTLE_CYCLES * RING_PERIOD) ?
                  core_reset + SETTLE_CYCLES * CLK_PERIOD : ring_reset + SETTLE_CYCLES * RING_PERIOD;
    check_end = check_start + check_length;
    #(check_start - $realtime);
    $display("reset check: checking the control outputs at every edge from %0.1f to %0.1f ns",
             check_start / 1ns, check_end / 1ns);
    checking = 1'b1;
    while ($realtime < check_end) begin
      #(check_length / 4);
      $display("reset check: %0.1f ns, %0d edges checked, %0d unknown", $realtime / 1ns, edges, unknown);
    end
    checking = 1'b0;

    // Summarize
    $display("reset check: dpd_valid %b, ring_out_valid %b, scan_out %h at the end", dpd_valid, ring_out_valid,
             scan_out);
    foreach (unknown_edges[name]) begin
      $display("reset check: %s unknown at %0d edges, first at %0.3f ns", name, unknown_edges[name],
               first_unknown[name] / 1ns);
    end
    for (int chain = 0; chain < $bits(scan_out); chain++) begin
      if (scan_unknown[chain]) $display("reset check: scan_out[%0d] unknown at some edge", chain);
    end
    $display("reset check: ring_out_data unknown at %0d of %0d edges (not checked, undefined while invalid)",
             data_unknown, edges);
    if (unknown == 0 && edges > 0) begin
      $display("RESET CHECK PASS");
      $finish;
    end
    $display("RESET CHECK FAIL");
    $fatal(1, "%0d unknown control outputs in %0d edges", unknown, edges);
  end

endmodule
