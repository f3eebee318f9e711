// Reset synchronizer and tree
module cfr_reset_sync (
  input  logic clk,
  input  logic reset_n,
  output logic reset_gate,
  output logic reset
);

  logic synced_n;

  cfr_sync u_sync (
    .clk      (clk),
    .data_in  (reset_n),
    .data_out (synced_n)
  );

  // Gate enables take the first tree stage, so a closed gate never blocks the reset
  always_ff @(posedge clk) begin
    reset_gate <= ~synced_n;
    reset      <= reset_gate;
  end

endmodule
