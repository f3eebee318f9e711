// Capture ping and pong
module cfr_capture (
  input  logic        clk,
  input  logic        rst,
  input  logic        rst_gate,
  input  logic        scan_en,

  input  logic        sample_valid,
  input  logic [1:0]  sample_antenna,
  input  logic [63:0] sample_word,

  input  logic [7:0]  strobe,
  output logic [3:0]  strobe_skipped,

  output logic        capture_full,
  output logic [7:0]  capture_tags,
  input  logic        capture_read,
  input  logic [7:0]  capture_address,
  output logic [63:0] capture_data,
  input  logic        capture_release
);

  logic        gated_clk;
  logic        gate_enable;

  logic [7:0]  pending;
  logic        filling;
  logic        fill_bank;
  logic [7:0]  fill_address;
  logic [1:0]  full;
  logic [7:0]  tags [2];
  logic        read_bank;

  logic        write_valid;
  logic        write_bank;
  logic [7:0]  write_address;
  logic [63:0] write_word;
  logic        read_valid;
  logic        read_late;
  logic        read_source;
  logic        source_late;
  logic        data_source;
  logic [7:0]  read_address;

  // Run the clock while a window fills, a carrier waits, the bank is accessed, and in reset
  assign gate_enable = rst_gate
                     | filling
                     | (|pending)
                     | (|strobe)
                     | capture_read
                     | capture_release
                     | write_valid
                     | read_valid
                     | read_late;

  cfr_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Mark the strobed carriers pending
  logic [7:0] pending_now;
  logic [7:0] repeated;
  logic [3:0] repeat_count;

  assign pending_now = pending | strobe;
  assign repeated = pending & strobe;

  always_comb begin
    repeat_count = 4'd0;
    for (int c = 0; c < 8; c++) begin
      repeat_count = repeat_count + 4'(repeated[c]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      strobe_skipped <= 4'd0;
    end else begin
      strobe_skipped <= repeat_count;
    end
  end

  // Start a window on an antenna 0 sample when the next bank is free
  logic bank_free;
  logic start;
  logic writing;
  logic last_word;
  logic [7:0] address_now;

  assign bank_free = ~full[fill_bank] | (capture_release & (read_bank == fill_bank));
  assign start = ~filling & (|pending_now) & bank_free & sample_valid & (sample_antenna == 2'd0);
  assign writing = start | filling;
  assign address_now = filling ? fill_address : 8'd0;
  assign last_word = writing & (address_now == 8'd255);

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      pending <= 8'd0;
      filling <= 1'b0;
      fill_bank <= 1'b0;
      full <= 2'b00;
      tags[0] <= 8'd0;
      tags[1] <= 8'd0;
      read_bank <= 1'b0;
    end else begin
      pending <= start ? 8'd0 : pending_now;
      if (start) begin
        tags[fill_bank] <= pending_now;
      end
      filling <= writing & ~last_word;
      if (capture_release) begin
        full[read_bank] <= 1'b0;
        read_bank <= ~read_bank;
      end
      if (last_word) begin
        full[fill_bank] <= 1'b1;
        fill_bank <= ~fill_bank;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (writing) begin
      fill_address <= address_now + 8'd1;
    end
  end

  // Show the next bank in the cycle that releases the oldest one
  assign capture_full = capture_release ? full[~read_bank] : full[read_bank];
  assign capture_tags = capture_release ? tags[~read_bank] : tags[read_bank];

  // Write each word one cycle later from registers at the SRAMs
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= writing;
    end
  end

  always_ff @(posedge gated_clk) begin
    write_bank <= fill_bank;
    write_address <= address_now;
    write_word <= sample_word;
  end

  // Register the read of the oldest full bank
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      read_valid <= 1'b0;
      read_late <= 1'b0;
    end else begin
      read_valid <= capture_read;
      read_late <= read_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    read_address <= capture_address;
    read_source <= read_bank;
    source_late <= read_source;
    data_source <= source_late;
  end

  // Access the banks
  logic        ping_write;
  logic        pong_write;
  logic [63:0] ping_data;
  logic [63:0] pong_data;

  assign ping_write = write_valid & ~write_bank;
  assign pong_write = write_valid & write_bank;

  cfr_sram_256x64 u_sram_ping (
    .clk        (gated_clk),
    .read       (read_valid & ~read_source),
    .write      (ping_write),
    .address    (ping_write ? write_address : read_address),
    .write_data (write_word),
    .read_data  (ping_data)
  );

  cfr_sram_256x64 u_sram_pong (
    .clk        (gated_clk),
    .read       (read_valid & read_source),
    .write      (pong_write),
    .address    (pong_write ? write_address : read_address),
    .write_data (write_word),
    .read_data  (pong_data)
  );

  assign capture_data = data_source ? pong_data : ping_data;

endmodule
