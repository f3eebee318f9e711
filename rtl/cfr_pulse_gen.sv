// Pulse generator
module cfr_pulse_gen (
  input  logic               clk,
  input  logic               rst,
  input  logic               rst_gate,
  input  logic               scan_en,

  input  logic               start,
  input  logic [1:0]         start_antenna,
  input  logic [31:0]        start_error,
  input  logic               start_bank,
  output logic [3:0]         slot_busy,

  input  logic               tap_write,
  input  logic [6:0]         tap_index,
  input  logic [31:0]        tap_value,
  input  logic               bank_select,

  output logic signed [18:0] product_i,
  output logic signed [18:0] product_q
);

  logic               gated_clk;
  logic               gate_enable;

  logic [3:0]         active;
  logic [6:0]         tap [4];
  logic [31:0]        error [4];
  logic [3:0]         bank;
  logic [1:0]         turn;
  logic               read;

  logic               write_pending;
  logic [7:0]         write_address;
  logic [31:0]        write_data;
  logic [7:0]         address;
  logic [31:0]        read_data;

  logic               read_issued;
  logic               data_ready;
  logic               partial_valid;
  logic               sum_valid;
  logic               product_valid;
  logic [31:0]        operand_error;

  // Run the clock while a pulse, a read, a product or a write is in flight, and in reset
  assign gate_enable = rst_gate
                     | start
                     | tap_write
                     | write_pending
                     | (|active)
                     | (|slot_busy)
                     | read_issued
                     | data_ready
                     | partial_valid
                     | sum_valid
                     | product_valid;

  cfr_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Slots take turns by antenna, one read a cycle. A start realigns the turn, and its first
  // read comes one cycle after the allocation schedule because the start crosses the stage.
  assign read = active[turn];

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      turn <= 2'd0;
      active <= 4'd0;
    end else begin
      if (start) begin
        turn <= start_antenna;
      end else begin
        turn <= turn + 2'd1;
      end
      if (read && tap[turn] == 7'd127) begin
        active[turn] <= 1'b0;
      end
      if (start) begin
        active[start_antenna] <= 1'b1;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (read) begin
      tap[turn] <= tap[turn] + 7'd1;
    end
    if (start) begin
      tap[start_antenna] <= 7'd0;
      error[start_antenna] <= start_error;
      bank[start_antenna] <= start_bank;
    end
  end

  // Report the slots to the allocator a cycle later, which frees a slot 512 cycles after its start
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      slot_busy <= 4'd0;
    end else begin
      slot_busy <= active;
    end
  end

  // Hold a shadow bank write for one cycle
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      write_pending <= 1'b0;
    end else begin
      write_pending <= tap_write;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (tap_write) begin
      write_address <= {~bank_select, tap_index};
      write_data <= tap_value;
    end
  end

  assign address = write_pending ? write_address : {bank[turn], tap[turn]};

  cfr_sram_256x32 u_sram (
    .clk        (gated_clk),
    .read       (read),
    .write      (write_pending),
    .address    (address),
    .write_data (write_data),
    .read_data  (read_data)
  );

  // Track the read through the multiplier
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      read_issued <= 1'b0;
      data_ready <= 1'b0;
      partial_valid <= 1'b0;
      sum_valid <= 1'b0;
      product_valid <= 1'b0;
    end else begin
      read_issued <= read;
      data_ready <= read_issued;
      partial_valid <= data_ready;
      sum_valid <= partial_valid;
      product_valid <= sum_valid;
    end
  end

  // Take the error of the slot that read in the previous cycle
  always_ff @(posedge gated_clk) begin
    if (read_issued) begin
      operand_error <= error[turn - 2'd1];
    end
  end

  // Split each tap into a signed high byte and an unsigned low byte
  logic signed [15:0] error_i;
  logic signed [15:0] error_q;
  logic signed [7:0]  pulse_i_high;
  logic signed [7:0]  pulse_q_high;
  logic signed [8:0]  pulse_i_low;
  logic signed [8:0]  pulse_q_low;

  assign error_i = operand_error[15:0];
  assign error_q = operand_error[31:16];
  assign pulse_i_high = read_data[15:8];
  assign pulse_q_high = read_data[31:24];
  assign pulse_i_low = {1'b0, read_data[7:0]};
  assign pulse_q_low = {1'b0, read_data[23:16]};

  // Multiply by bytes
  logic signed [23:0] ii_high;
  logic signed [23:0] ii_low;
  logic signed [23:0] qq_high;
  logic signed [23:0] qq_low;
  logic signed [23:0] iq_high;
  logic signed [23:0] iq_low;
  logic signed [23:0] qi_high;
  logic signed [23:0] qi_low;

  always_ff @(posedge gated_clk) begin
    ii_high <= error_i * pulse_i_high;
    ii_low <= error_i * pulse_i_low;
    qq_high <= error_q * pulse_q_high;
    qq_low <= error_q * pulse_q_low;
    iq_high <= error_i * pulse_q_high;
    iq_low <= error_i * pulse_q_low;
    qi_high <= error_q * pulse_i_high;
    qi_low <= error_q * pulse_i_low;
  end

  // Form the complex product in halves
  logic signed [24:0] high_i;
  logic signed [24:0] low_i;
  logic signed [24:0] high_q;
  logic signed [24:0] low_q;

  always_ff @(posedge gated_clk) begin
    high_i <= ii_high - qq_high;
    low_i <= ii_low - qq_low;
    high_q <= iq_high + qi_high;
    low_q <= iq_low + qi_low;
  end

  // Join the halves and scale from Q2.14
  logic signed [32:0] sum_i;
  logic signed [32:0] sum_q;

  assign sum_i = (high_i <<< 8) + 33'(low_i);
  assign sum_q = (high_q <<< 8) + 33'(low_q);

  always_ff @(posedge gated_clk) begin
    if (sum_valid) begin
      product_i <= sum_i[32:14];
      product_q <= sum_q[32:14];
    end else begin
      product_i <= '0;
      product_q <= '0;
    end
  end

endmodule
