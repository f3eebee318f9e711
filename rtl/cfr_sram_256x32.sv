// Generator pulse SRAM wrapper
module cfr_sram_256x32 (
  input  logic        clk,
  input  logic        read,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [31:0] write_data,
  output logic [31:0] read_data
);

  logic [31:0] macro_data;
  logic        read_last;

  fakeram7_256x32 u_macro (
    .clk     (clk),
    .ce_in   (read | write),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (macro_data)
  );

  // Take rd_out only after a read, since the macro drives X otherwise
  always_ff @(posedge clk) begin
    read_last <= read & ~write;
    if (read_last) read_data <= macro_data;
  end

endmodule
