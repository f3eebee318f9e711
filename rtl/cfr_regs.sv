// Register file
module cfr_regs (
  input  logic        clk,
  input  logic        rst,

  input  logic        command_valid,
  input  logic        command_write,
  input  logic [11:0] command_address,
  input  logic [31:0] command_data,
  output logic        command_pop,
  output logic        response_push,
  output logic [31:0] response_data,

  input  logic        thr_valid,
  input  logic [3:0]  thr_select,
  input  logic [15:0] thr_value,

  output logic [15:0] threshold [16],
  output logic [2:0]  peak_window,
  output logic [15:0] gain_floor,
  output logic [15:0] weight_floor,
  output logic [15:0] weight_step,
  output logic [6:0]  windows,
  output logic [7:0]  carrier_enable,
  output logic [15:0] carrier_freq [8],
  output logic [5:0]  carrier_block [8],
  output logic [15:0] weight_init [8],
  output logic [15:0] weight_ceil [8],
  output logic [15:0] budget_sq [2][8],
  output logic        commit,
  output logic        load,

  output logic        library_request,
  output logic        library_write,
  output logic [9:0]  library_address,
  output logic [31:0] library_write_data,
  input  logic        library_ack,
  input  logic [31:0] library_read_data,

  input  logic        load_open,
  input  logic        busy,
  input  logic [3:0]  pending,
  input  logic [3:0]  refused,
  input  logic [3:0]  pulse_valid,
  input  logic [3:0]  frozen,
  input  logic [15:0] weight [4][8],
  input  logic        peak_dropped [4],
  input  logic [3:0]  strobe_skipped [4],
  input  logic        pass_done,
  input  logic [1:0]  pass_unit,
  input  logic [2:0]  pass_carrier,
  input  logic [23:0] pass_sig [4],
  input  logic [23:0] pass_err [4]
);

  // Build each metal revision bit from its own pair of tie cells. Only the connection to the
  // read logic chooses the value, so a later fix can change it in metal alone.

  logic [3:0] revision_high;
  logic [3:0] revision_low;
  logic [3:0] revision;

  for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : gen_revision
    TIEHIx1_ASAP7_75t_L u_high (.H(revision_high[bit_index]));
    TIELOx1_ASAP7_75t_L u_low (.L(revision_low[bit_index]));
    assign revision[bit_index] = cfr_pkg::METAL_REVISION[bit_index] ? revision_high[bit_index]
                                                                  : revision_low[bit_index];
  end

  // Take one command at a time

  typedef enum logic [1:0] {
    IDLE,
    ACCESS,
    LIBRARY
  } state_t;

  state_t      state;
  logic        access_write;
  logic [11:0] access_address;
  logic [31:0] access_data;
  logic        write_now;
  logic        read_now;
  logic [8:0]  group;
  logic [2:0]  index;

  assign command_pop = (state == IDLE) & command_valid;
  assign write_now   = (state == ACCESS) & access_write;
  assign read_now    = (state == ACCESS) & ~access_write;
  assign group       = access_address[11:3];
  assign index       = access_address[2:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (command_valid) begin
            state <= (command_address[11:10] == 2'b01) ? LIBRARY : ACCESS;
          end
        end
        ACCESS: begin
          state <= IDLE;
        end
        default: begin
          if (library_ack) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (command_pop) begin
      access_write   <= command_write;
      access_address <= command_address;
      access_data    <= command_data;
    end
  end

  // Hold a library access until the builder takes it

  assign library_request    = state == LIBRARY;
  assign library_write      = access_write;
  assign library_address    = access_address[9:0];
  assign library_write_data = access_data;

  // Write the configuration

  logic [2:0] peak_window_field;
  logic [6:0] windows_field;

  always_ff @(posedge clk) begin
    if (rst) begin
      peak_window_field <= 3'd1;
      gain_floor        <= 16'h1000;
      weight_floor      <= 16'h0400;
      weight_step       <= 16'h0100;
      windows_field     <= 7'd16;
      carrier_enable    <= 8'h00;
    end else if (write_now & (group == 9'h000)) begin
      case (index)
        3'd3:    peak_window_field <= access_data[2:0];
        3'd4:    gain_floor        <= access_data[15:0];
        3'd5:    weight_floor      <= access_data[15:0];
        3'd6:    weight_step       <= access_data[15:0];
        3'd7:    windows_field     <= access_data[6:0];
        default: ;
      endcase
    end else if (write_now & (group == 9'h001) & (index == 3'd0)) begin
      carrier_enable <= access_data[7:0];
    end
  end

  // Hand the units the value that each field stands for
  always_comb begin
    if (peak_window_field < 3'd2) begin
      peak_window = 3'd1;
    end else if (peak_window_field > 3'd4) begin
      peak_window = 3'd4;
    end else begin
      peak_window = peak_window_field;
    end
    windows = (windows_field == '0) ? 7'd1 : windows_field;
  end

  // Pulse the commands
  always_ff @(posedge clk) begin
    if (rst) begin
      load   <= 1'b0;
      commit <= 1'b0;
    end else begin
      load   <= write_now & (access_address == 12'h001) & access_data[0];
      commit <= write_now & (access_address == 12'h001) & access_data[1];
    end
  end

  // Drop DPD updates of zero, since a zero threshold cancels the whole signal of its stage
  logic thr_update;

  assign thr_update = thr_valid & (thr_value != 16'd0);

  // Let a DPD update win over a ring write at the same edge
  for (genvar i = 0; i < 16; i++) begin : gen_threshold
    always_ff @(posedge clk) begin
      if (rst) begin
        threshold[i] <= 16'hFFFF;
      end else if (thr_update & (thr_select == i[3:0])) begin
        threshold[i] <= thr_value;
      end else if (write_now & (group == {8'h01, i[3]}) & (index == i[2:0])) begin
        threshold[i] <= access_data[15:0];
      end
    end
  end

  // Write the carrier tables
  for (genvar c = 0; c < 8; c++) begin : gen_carrier
    always_ff @(posedge clk) begin
      if (rst) begin
        carrier_freq[c]  <= 16'h0000;
        carrier_block[c] <= 6'd0;
        weight_init[c]   <= 16'h2000;
        weight_ceil[c]   <= 16'hFFFF;
        budget_sq[0][c]  <= 16'hFFFF;
        budget_sq[1][c]  <= 16'hFFFF;
      end else if (write_now & (index == c[2:0])) begin
        case (group)
          9'h004:  carrier_freq[c]  <= access_data[15:0];
          9'h005:  carrier_block[c] <= access_data[5:0];
          9'h006:  weight_init[c]   <= access_data[15:0];
          9'h007:  weight_ceil[c]   <= access_data[15:0];
          9'h008:  budget_sq[0][c]  <= access_data[15:0];
          9'h009:  budget_sq[1][c]  <= access_data[15:0];
          default: ;
        endcase
      end
    end
  end

  // Count drops and skips
  //
  // The counts come from the four corners of the die, so they are registered here first. A
  // write clears a counter to the events of its own cycle, so that no event is lost.

  logic        drop_seen [4];
  logic [3:0]  skip_seen [4];
  logic [15:0] drop_count [4];
  logic [15:0] skip_count [4];

  for (genvar unit = 0; unit < 4; unit++) begin : gen_counter
    logic        drop_clear;
    logic        skip_clear;
    logic [16:0] skip_sum;

    assign drop_clear = write_now & (group == 9'h00A) & (index == {1'b0, unit[1:0]});
    assign skip_clear = write_now & (group == 9'h00A) & (index == {1'b1, unit[1:0]});
    assign skip_sum   = {1'b0, skip_count[unit]} + {13'd0, skip_seen[unit]};

    always_ff @(posedge clk) begin
      if (rst) begin
        drop_seen[unit]  <= 1'b0;
        skip_seen[unit]  <= 4'd0;
        drop_count[unit] <= 16'd0;
        skip_count[unit] <= 16'd0;
      end else begin
        drop_seen[unit] <= peak_dropped[unit];
        skip_seen[unit] <= strobe_skipped[unit];
        if (drop_clear) begin
          drop_count[unit] <= {15'd0, drop_seen[unit]};
        end else if (drop_seen[unit] & (drop_count[unit] != 16'hFFFF)) begin
          drop_count[unit] <= drop_count[unit] + 16'd1;
        end
        if (skip_clear) begin
          skip_count[unit] <= {12'd0, skip_seen[unit]};
        end else if (skip_sum[16]) begin
          skip_count[unit] <= 16'hFFFF;
        end else begin
          skip_count[unit] <= skip_sum[15:0];
        end
      end
    end
  end

  // Keep the last channelizer pass

  logic [1:0]  last_unit;
  logic [2:0]  last_carrier;
  logic [15:0] pass_count;
  logic [23:0] last_sig [4];
  logic [23:0] last_err [4];

  always_ff @(posedge clk) begin
    if (rst) begin
      last_unit    <= 2'd0;
      last_carrier <= 3'd0;
      pass_count   <= 16'd0;
      for (int a = 0; a < 4; a++) begin
        last_sig[a] <= 24'd0;
        last_err[a] <= 24'd0;
      end
    end else if (pass_done) begin
      last_unit    <= pass_unit;
      last_carrier <= pass_carrier;
      pass_count   <= pass_count + 16'd1;
      last_sig     <= pass_sig;
      last_err     <= pass_err;
    end
  end

  // Select the read word

  logic [31:0] read_word;

  always_comb begin
    read_word = 32'd0;
    case (group)
      9'h000: begin
        case (index)
          3'd0:    read_word = {cfr_pkg::BLOCK_ID[31:8], revision, cfr_pkg::BLOCK_ID[3:0]};
          3'd2:    read_word = {12'd0, pending, refused, frozen, pulse_valid, 2'd0, busy, load_open};
          3'd3:    read_word = {29'd0, peak_window_field};
          3'd4:    read_word = {16'd0, gain_floor};
          3'd5:    read_word = {16'd0, weight_floor};
          3'd6:    read_word = {16'd0, weight_step};
          3'd7:    read_word = {25'd0, windows_field};
          default: read_word = 32'd0;
        endcase
      end
      9'h001:  read_word = (index == 3'd0) ? {24'd0, carrier_enable} : 32'd0;
      9'h002:  read_word = {16'd0, threshold[{1'b0, index}]};
      9'h003:  read_word = {16'd0, threshold[{1'b1, index}]};
      9'h004:  read_word = {16'd0, carrier_freq[index]};
      9'h005:  read_word = {26'd0, carrier_block[index]};
      9'h006:  read_word = {16'd0, weight_init[index]};
      9'h007:  read_word = {16'd0, weight_ceil[index]};
      9'h008:  read_word = {16'd0, budget_sq[0][index]};
      9'h009:  read_word = {16'd0, budget_sq[1][index]};
      9'h00A:  read_word = {16'd0, index[2] ? skip_count[index[1:0]] : drop_count[index[1:0]]};
      9'h00C:  read_word = {16'd0, weight[0][index]};
      9'h00D:  read_word = {16'd0, weight[1][index]};
      9'h00E:  read_word = {16'd0, weight[2][index]};
      9'h00F:  read_word = {16'd0, weight[3][index]};
      9'h010: begin
        case (index)
          3'd0:    read_word = {pass_count, 11'd0, last_carrier, last_unit};
          3'd1:    read_word = {8'd0, last_sig[0]};
          3'd2:    read_word = {8'd0, last_sig[1]};
          3'd3:    read_word = {8'd0, last_sig[2]};
          3'd4:    read_word = {8'd0, last_sig[3]};
          3'd5:    read_word = {8'd0, last_err[0]};
          3'd6:    read_word = {8'd0, last_err[1]};
          default: read_word = {8'd0, last_err[2]};
        endcase
      end
      9'h011:  read_word = (index == 3'd0) ? {8'd0, last_err[3]} : 32'd0;
      default: read_word = 32'd0;
    endcase
  end

  // Answer each read in order
  always_ff @(posedge clk) begin
    if (rst) begin
      response_push <= 1'b0;
    end else begin
      response_push <= read_now | ((state == LIBRARY) & library_ack & ~access_write);
    end
  end

  always_ff @(posedge clk) begin
    if (read_now) begin
      response_data <= read_word;
    end else if (library_ack) begin
      response_data <= library_read_data;
    end
  end

endmodule
