// Peak detector and clipping error
module cfr_peak (
  input  logic        clk,
  input  logic        rst,
  input  logic        in_valid,
  input  logic [31:0] in_data,
  input  logic [1:0]  in_antenna,
  input  logic [15:0] threshold [4],
  input  logic [2:0]  peak_window,
  output logic        peak,
  output logic [31:0] peak_error,
  output logic [1:0]  peak_antenna
);

  // Reduce up to 18 rows to a sum and a carry row by rows of full adders. The row count is a
  // constant at every call, so the loops unroll to a fixed carry-save tree.
  localparam int MAX_ROWS = 18;

  function automatic logic [63:0] compress(input logic [MAX_ROWS*32-1:0] packed_rows, input int count);
    logic [31:0] rows [MAX_ROWS];
    logic [31:0] reduced [MAX_ROWS];
    int          remaining;
    int          produced;
    for (int row = 0; row < MAX_ROWS; row++) begin
      rows[row] = packed_rows[32 * row +: 32];
      reduced[row] = '0;
    end
    remaining = count;
    for (int level = 0; level < 8; level++) begin
      produced = 0;
      for (int row = 0; row < MAX_ROWS; row += 3) begin
        if (row + 2 < remaining) begin
          reduced[produced] = rows[row] ^ rows[row + 1] ^ rows[row + 2];
          reduced[produced + 1] = ((rows[row] & rows[row + 1]) | (rows[row] & rows[row + 2]) | (rows[row + 1] & rows[row + 2])) << 1;
          produced = produced + 2;
        end else begin
          for (int left = 0; left < 2; left++) begin
            if (row + left < remaining) begin
              reduced[produced] = rows[row + left];
              produced = produced + 1;
            end
          end
        end
      end
      rows = reduced;
      remaining = produced;
    end
    return {rows[1], rows[0]};
  endfunction

  // Fold the square of an unsigned word into rows: u^2 is the sum of u_i 4^i and of
  // u_i u_j 2^(i+j+1) for i < j. Row i holds bit 2i to bit i+n, so rows i and i+n/2+1 share a word.
  function automatic logic [MAX_ROWS*32-1:0] square_rows(input logic [15:0] value, input int width, input int first);
    logic [MAX_ROWS*32-1:0] packed_rows;
    logic [31:0]            row_bits;
    int                     slots;
    slots = width / 2 + 1;
    packed_rows = '0;
    for (int i = 0; i < width; i++) begin
      row_bits = '0;
      row_bits[2 * i] = value[i];
      for (int j = i + 1; j < width; j++) begin
        row_bits[i + j + 1] = value[i] & value[j];
      end
      packed_rows[32 * (first + i % slots) +: 32] = packed_rows[32 * (first + i % slots) +: 32] | row_bits;
    end
    return packed_rows;
  endfunction

  // Index a of each line holds the sample of input cycle m in cycle m + a
  logic        valid [1:20];
  logic        candidate [6:19];
  logic [1:0]  antenna [1:19];
  logic [1:0]  window [1:19];
  logic [31:0] sample [1:16];
  logic [15:0] sample_threshold [1:12];
  logic [31:0] history [4:19];
  logic [3:0]  k [5:15];
  logic [17:0] mh [5:6];
  logic [14:0] y0 [6:9];

  // Clamp W - 1 to 0 to 3
  logic [1:0] window_in;

  always_comb begin
    if (peak_window <= 3'd1) begin
      window_in = 2'd0;
    end else if (peak_window >= 3'd4) begin
      window_in = 2'd3;
    end else begin
      window_in = 2'(peak_window - 3'd1);
    end
  end

  // Take the threshold in force in the input cycle
  always_ff @(posedge clk) begin
    sample[1] <= in_data;
    antenna[1] <= in_antenna;
    window[1] <= window_in;
    sample_threshold[1] <= threshold[in_antenna];
    for (int age = 2; age <= 19; age++) begin
      antenna[age] <= antenna[age - 1];
      window[age] <= window[age - 1];
    end
    for (int age = 2; age <= 16; age++) begin
      sample[age] <= sample[age - 1];
    end
    for (int age = 2; age <= 12; age++) begin
      sample_threshold[age] <= sample_threshold[age - 1];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int age = 1; age <= 20; age++) begin
        valid[age] <= 1'b0;
      end
    end else begin
      valid[1] <= in_valid;
      for (int age = 2; age <= 20; age++) begin
        valid[age] <= valid[age - 1];
      end
    end
  end

  // Magnitude and threshold squares

  // Square a = x ^ sign, which is |x| - 1 for a negative x, and add 2a + 1 for it, so that
  // every row stays unsigned
  logic                   sign_i;
  logic                   sign_q;
  logic [14:0]            folded_i;
  logic [14:0]            folded_q;
  logic [MAX_ROWS*32-1:0] magnitude_rows;
  logic [MAX_ROWS*32-1:0] limit_rows;
  logic [63:0]            magnitude_parts;
  logic [63:0]            limit_parts;

  always_comb begin
    sign_i = sample[1][15];
    sign_q = sample[1][31];
    folded_i = sample[1][14:0] ^ {15{sign_i}};
    folded_q = sample[1][30:16] ^ {15{sign_q}};
    magnitude_rows = square_rows({1'b0, folded_i}, 15, 0) | square_rows({1'b0, folded_q}, 15, 8);
    magnitude_rows[32 * 16 +: 32] = {16'd0, {15{sign_i}} & folded_i, sign_i};
    magnitude_rows[32 * 17 +: 32] = {16'd0, {15{sign_q}} & folded_q, sign_q};
    magnitude_parts = compress(magnitude_rows, 18);
    limit_rows = square_rows(sample_threshold[1], 16, 0);
    limit_parts = compress(limit_rows, 9);
  end

  // Hold both squares in carry-save form
  logic [31:0] magnitude_sum;
  logic [31:0] magnitude_carry;
  logic [31:0] limit_sum;
  logic [31:0] limit_carry;

  always_ff @(posedge clk) begin
    magnitude_sum <= magnitude_parts[31:0];
    magnitude_carry <= magnitude_parts[63:32];
    limit_sum <= limit_parts[31:0];
    limit_carry <= limit_parts[63:32];
  end

  // Resolve the magnitude at once for the compare, and the limit in halves
  logic [31:0] magnitude;
  logic [15:0] limit_low;
  logic        limit_low_carry;
  logic [15:0] limit_high_sum;
  logic [15:0] limit_high_carry;
  logic [31:0] limit;

  always_ff @(posedge clk) begin
    magnitude <= magnitude_sum + magnitude_carry;
    {limit_low_carry, limit_low} <= {1'b0, limit_sum[15:0]} + {1'b0, limit_carry[15:0]};
    limit_high_sum <= limit_sum[31:16];
    limit_high_carry <= limit_carry[31:16];
    limit <= {limit_high_sum + limit_high_carry + {15'd0, limit_low_carry}, limit_low};
  end

  // Peak decision

  // Keep the history without reset. Its entries from before a reset count as zero
  // through their cleared valid bits.
  always_ff @(posedge clk) begin
    history[4] <= magnitude;
    for (int age = 5; age <= 19; age++) begin
      history[age] <= history[age - 1];
    end
  end

  // Compare with the last four of the antenna
  logic [4:1] at_least;
  logic [4:1] at_least_last;

  always_comb begin
    for (int step = 1; step <= 4; step++) begin
      at_least[step] = magnitude >= history[3 + 4 * step];
    end
  end

  always_ff @(posedge clk) begin
    at_least_last <= at_least;
  end

  // Check the earlier samples and the limit a cycle later
  logic earlier_pass;
  logic above;

  always_ff @(posedge clk) begin
    earlier_pass <= 1'b1;
    for (int step = 1; step <= 4; step++) begin
      if (!at_least_last[step] && valid[4 + 4 * step] && window[4] >= 2'(step - 1)) begin
        earlier_pass <= 1'b0;
      end
    end
    above <= history[4] > limit;
  end

  // Drop a candidate once a later sample in its window reaches it. The last sample of the
  // window is compared in the cycle before the decision, the others a cycle after their compare.
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int age = 6; age <= 19; age++) begin
        candidate[age] <= 1'b0;
      end
      peak <= 1'b0;
    end else begin
      candidate[6] <= valid[5] & above & earlier_pass;
      for (int age = 7; age <= 19; age++) begin
        candidate[age] <= candidate[age - 1];
      end
      candidate[9] <= candidate[8] & (~at_least_last[1] | ~valid[4]);
      candidate[13] <= candidate[12] & (~at_least_last[2] | ~valid[4] | (window[12] < 2'd1));
      candidate[17] <= candidate[16] & (~at_least_last[3] | ~valid[4] | (window[16] < 2'd2));
      peak <= candidate[19] & (~at_least[4] | ~valid[3] | (window[19] < 2'd3));
    end
  end

  always_ff @(posedge clk) begin
    peak_antenna <= antenna[19];
  end

  // Clipping error

  // Normalize by pairs of leading zeros
  logic [3:0]  leading_pairs;
  logic [31:0] normalized;

  always_comb begin
    leading_pairs = 4'd15;
    for (int pair = 0; pair < 16; pair++) begin
      if (history[4][2 * pair +: 2] != 2'b00) begin
        leading_pairs = 4'(15 - pair);
      end
    end
    normalized = history[4] << {leading_pairs, 1'b0};
  end

  always_ff @(posedge clk) begin
    k[5] <= leading_pairs;
    mh[5] <= normalized[31:14];
    mh[6] <= mh[5];
    for (int age = 6; age <= 15; age++) begin
      k[age] <= k[age - 1];
    end
  end

  // Build the seed tables
  logic [14:0] seed_table [64];
  logic [17:0] th_table [64];

  for (genvar index = 0; index < 64; index++) begin : gen_table
    localparam logic [15:0] SEED = cfr_tables_pkg::rsqrt_seed(6'(index));
    localparam logic [31:0] SQUARE = SEED * SEED;
    assign seed_table[index] = SEED[14:0];
    assign th_table[index] = SQUARE[29:12];
  end

  // Look up y0 and th
  logic [17:0] th;

  always_ff @(posedge clk) begin
    y0[6] <= seed_table[mh[5][17:12]];
    th <= th_table[mh[5][17:12]];
    for (int age = 7; age <= 9; age++) begin
      y0[age] <= y0[age - 1];
    end
  end

  // Multiply mh by th into carry-save form, modulo 2^30
  logic [MAX_ROWS*32-1:0] u_rows;
  logic [63:0]            u_parts;
  logic [29:0]            u_sum;
  logic [29:0]            u_carry;

  always_comb begin
    u_rows = '0;
    for (int j = 0; j < 18; j++) begin
      u_rows[32 * j +: 32] = {2'd0, 30'({12'd0, mh[6] & {18{th[j]}}} << j)};
    end
    u_parts = compress(u_rows, 18);
  end

  always_ff @(posedge clk) begin
    u_sum <= u_parts[29:0];
    u_carry <= u_parts[61:32];
  end

  // Keep only u - 2^16 as a 12-bit offset, because u stays within 63547 to 67517 for every
  // seed. Bits 29:18 of the product then suffice, and the low bits give only their carry.
  logic               u_low_carry;
  logic [11:0]        u_high_sum;
  logic [11:0]        u_high_carry;
  logic signed [11:0] u_offset;
  logic [18:0]        u_low;

  assign u_low = {1'b0, u_sum[17:0]} + {1'b0, u_carry[17:0]};

  always_ff @(posedge clk) begin
    u_low_carry <= u_low[18];
    u_high_sum <= u_sum[29:18];
    u_high_carry <= u_carry[29:18];
    u_offset <= u_high_sum + u_high_carry + {11'd0, u_low_carry};
  end

  // Form y0 * v = y0 * 2^17 + y0 * (-offset - 1) + y0 in carry-save form. The signed row of
  // the top multiplier bit is added as its complement and a one at bit 11, and the lone y0
  // joins the row of bit 0.
  logic [11:0]            offset_inverse;
  logic [MAX_ROWS*32-1:0] y1_rows;
  logic [63:0]            y1_parts;
  logic [31:0]            y1_sum;
  logic [31:0]            y1_carry;

  assign offset_inverse = ~u_offset;

  always_comb begin
    y1_rows = '0;
    y1_rows[0 +: 32] = offset_inverse[0] ? {16'd0, y0[9], 1'b0} : {17'd0, y0[9]};
    for (int j = 1; j < 11; j++) begin
      y1_rows[32 * j +: 32] = {17'd0, y0[9] & {15{offset_inverse[j]}}} << j;
    end
    y1_rows[32 * 11 +: 32] = {~{6'd0, y0[9]} & {21{offset_inverse[11]}}, 11'd0};
    y1_rows[32 * 12 +: 32] = {y0[9], 5'd0, offset_inverse[11], 11'd0};
    y1_parts = compress(y1_rows, 13);
  end

  always_ff @(posedge clk) begin
    y1_sum <= y1_parts[31:0];
    y1_carry <= y1_parts[63:32];
  end

  // Add up y1 from bit 17
  logic        y1_low_carry;
  logic [14:0] y1_high_sum;
  logic [14:0] y1_high_carry;
  logic [14:0] y1;
  logic [17:0] y1_low;

  assign y1_low = {1'b0, y1_sum[16:0]} + {1'b0, y1_carry[16:0]};

  always_ff @(posedge clk) begin
    y1_low_carry <= y1_low[17];
    y1_high_sum <= y1_sum[31:17];
    y1_high_carry <= y1_carry[31:17];
    y1 <= y1_high_sum + y1_high_carry + {14'd0, y1_low_carry};
  end

  // Scale by the threshold
  logic [MAX_ROWS*32-1:0] ratio_rows;
  logic [63:0]            ratio_parts;
  logic [30:0]            ratio_sum;
  logic [30:0]            ratio_carry;

  always_comb begin
    ratio_rows = '0;
    for (int j = 0; j < 15; j++) begin
      ratio_rows[32 * j +: 32] = {16'd0, sample_threshold[12] & {16{y1[j]}}} << j;
    end
    ratio_parts = compress(ratio_rows, 15);
  end

  always_ff @(posedge clk) begin
    ratio_sum <= ratio_parts[30:0];
    ratio_carry <= ratio_parts[62:32];
  end

  logic [15:0] ratio_low;
  logic        ratio_low_carry;
  logic [14:0] ratio_high_sum;
  logic [14:0] ratio_high_carry;
  logic [30:0] ratio;

  always_ff @(posedge clk) begin
    {ratio_low_carry, ratio_low} <= {1'b0, ratio_sum[15:0]} + {1'b0, ratio_carry[15:0]};
    ratio_high_sum <= ratio_sum[30:16];
    ratio_high_carry <= ratio_carry[30:16];
    ratio <= {ratio_high_sum + ratio_high_carry + {14'd0, ratio_low_carry}, ratio_low};
  end

  // Shift by 15 - k and limit. The gain 32768 - r is kept as ~r and a flag for the extra
  // x that the product then adds, so that no increment is needed.
  logic [30:0] shifted;
  logic [14:0] gain_inverse;
  logic        gain_open;

  assign shifted = ratio >> ~k[15];

  always_ff @(posedge clk) begin
    if (shifted[30:15] != 16'd0) begin
      gain_inverse <= '0;
      gain_open <= 1'b0;
    end else begin
      gain_inverse <= ~shifted[14:0];
      gain_open <= 1'b1;
    end
  end

  // Apply the gain in carry-save form, modulo 2^31. Each signed row enters with its sign
  // bit inverted, and the constant that this leaves sums to a single one at bit 30.
  function automatic logic [MAX_ROWS*32-1:0] error_rows(input logic [15:0] value, input logic [14:0] factor, input logic open);
    logic [MAX_ROWS*32-1:0] packed_rows;
    logic [16:0]            first;
    logic [15:0]            partial;
    packed_rows = '0;
    case ({factor[0], open})
      2'b11:   first = {value, 1'b0};
      2'b10,
      2'b01:   first = {value[15], value};
      default: first = '0;
    endcase
    packed_rows[0 +: 32] = {15'd0, ~first[16], first[15:0]};
    for (int j = 1; j < 15; j++) begin
      partial = value & {16{factor[j]}};
      packed_rows[32 * j +: 32] = {16'd0, ~partial[15], partial[14:0]} << j;
    end
    packed_rows[32 * 14 + 30] = 1'b1;
    return packed_rows;
  endfunction

  logic [63:0] error_i_parts;
  logic [63:0] error_q_parts;
  logic [30:0] error_i_sum;
  logic [30:0] error_i_carry;
  logic [30:0] error_q_sum;
  logic [30:0] error_q_carry;

  assign error_i_parts = compress(error_rows(sample[16][15:0], gain_inverse, gain_open), 15);
  assign error_q_parts = compress(error_rows(sample[16][31:16], gain_inverse, gain_open), 15);

  always_ff @(posedge clk) begin
    error_i_sum <= error_i_parts[30:0];
    error_i_carry <= error_i_parts[62:32];
    error_q_sum <= error_q_parts[30:0];
    error_q_carry <= error_q_parts[62:32];
  end

  // Add up from bit 15
  logic [15:0] error_i_low;
  logic [15:0] error_q_low;
  logic        error_i_low_carry;
  logic        error_q_low_carry;
  logic [15:0] error_i_high_sum;
  logic [15:0] error_i_high_carry;
  logic [15:0] error_q_high_sum;
  logic [15:0] error_q_high_carry;
  logic [31:0] error;

  assign error_i_low = {1'b0, error_i_sum[14:0]} + {1'b0, error_i_carry[14:0]};
  assign error_q_low = {1'b0, error_q_sum[14:0]} + {1'b0, error_q_carry[14:0]};

  always_ff @(posedge clk) begin
    error_i_low_carry <= error_i_low[15];
    error_q_low_carry <= error_q_low[15];
    error_i_high_sum <= error_i_sum[30:15];
    error_i_high_carry <= error_i_carry[30:15];
    error_q_high_sum <= error_q_sum[30:15];
    error_q_high_carry <= error_q_carry[30:15];
    error[15:0] <= error_i_high_sum + error_i_high_carry + {15'd0, error_i_low_carry};
    error[31:16] <= error_q_high_sum + error_q_high_carry + {15'd0, error_q_low_carry};
    peak_error <= error;
  end

endmodule
