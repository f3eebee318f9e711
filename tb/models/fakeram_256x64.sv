// Corrected model of the kit's fakeram_256x64
module fakeram_256x64 (
  input  logic           clk,
  input  logic           ce_in,
  input  logic           we_in,
  input  logic [7:0]     addr_in,
  input  logic [64-1:0]  wd_in,
  output logic [64-1:0]  rd_out
);

  logic [64-1:0] mem [256];

  // Replace the word on a write, where the kit's model ORs it in
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) mem[addr_in] <= wd_in;
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
