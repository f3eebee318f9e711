// Alignment delay
module cfr_delay
  import cfr_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  input  logic        in_valid,
  input  logic [31:0] in_data,
  input  logic [1:0]  in_antenna,

  output logic        delayed_valid,
  output logic [31:0] delayed_data,
  output logic [1:0]  delayed_antenna
);

  // A word is read 2 LAG + 1 cycles after its write, and its samples leave 5 and 6 cycles after
  // they enter, so the delay is 2 LAG + 6
  localparam int LAG = (ALIGN_DELAY - 6) / 2;

  logic                   write_phase;
  logic [7:0]             write_address;
  logic [7:0]             read_address;
  logic [31:0]            sample;
  logic [31:0]            previous;
  logic [63:0]            word;
  logic [ALIGN_DELAY-1:0] valid_line;

  // Alternate writes and reads
  always_ff @(posedge clk) begin
    if (rst) begin
      write_phase <= 1'b0;
      write_address <= 8'd0;
      read_address <= 8'(-(LAG + 1));
    end else begin
      write_phase <= ~write_phase;
      if (write_phase) begin
        write_address <= write_address + 8'd1;
      end else begin
        read_address <= read_address + 8'd1;
      end
    end
  end

  // Pair the samples
  always_ff @(posedge clk) begin
    sample <= in_data;
    previous <= sample;
  end

  cfr_sram_256x64 u_sram (
    .clk        (clk),
    .read       (~write_phase),
    .write      (write_phase),
    .address    (write_phase ? write_address : read_address),
    .write_data ({sample, previous}),
    .read_data  (word)
  );

  // Carry the valid bits beside the SRAM, since its words outlive a reset
  always_ff @(posedge clk) begin
    if (rst) begin
      valid_line <= '0;
    end else begin
      valid_line <= {valid_line[ALIGN_DELAY-2:0], in_valid};
    end
  end

  assign delayed_valid = valid_line[ALIGN_DELAY-1];

  // Unpack the older sample first and zero an invalid one
  always_ff @(posedge clk) begin
    if (!valid_line[ALIGN_DELAY-2]) begin
      delayed_data <= '0;
    end else if (write_phase) begin
      delayed_data <= word[63:32];
    end else begin
      delayed_data <= word[31:0];
    end
  end

  // Antennas repeat every four cycles, so the delayed antenna follows from the input's instead
  // of being stored. It can differ only for the invalid samples ahead of the first valid one.
  always_ff @(posedge clk) begin
    delayed_antenna <= in_antenna + 2'd3;
  end

endmodule
