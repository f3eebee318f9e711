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

  // Index a of each line holds the sample of input cycle m in cycle m + a
  logic        valid [1:19];
  logic        candidate [4:19];
  logic [1:0]  antenna [1:19];
  logic [1:0]  window [1:19];
  logic [31:0] sample [1:12];
  logic [15:0] sample_threshold [1:9];
  logic [31:0] history [4:19];
  logic [3:0]  k [4:11];
  logic [17:0] mh [4:5];
  logic [14:0] y0 [5:8];
  logic [31:0] error [14:19];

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
    for (int age = 2; age <= 12; age++) begin
      sample[age] <= sample[age - 1];
    end
    for (int age = 2; age <= 9; age++) begin
      sample_threshold[age] <= sample_threshold[age - 1];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int age = 1; age <= 19; age++) begin
        valid[age] <= 1'b0;
      end
    end else begin
      valid[1] <= in_valid;
      for (int age = 2; age <= 19; age++) begin
        valid[age] <= valid[age - 1];
      end
    end
  end

  // Magnitude and threshold squares

  logic signed [7:0] i_high;
  logic signed [7:0] q_high;
  logic [7:0]        i_low;
  logic [7:0]        q_low;
  logic [7:0]        t_high;
  logic [7:0]        t_low;

  assign i_high = sample[1][15:8];
  assign i_low  = sample[1][7:0];
  assign q_high = sample[1][31:24];
  assign q_low  = sample[1][23:16];
  assign t_high = sample_threshold[1][15:8];
  assign t_low  = sample_threshold[1][7:0];

  // Form the byte products
  logic [15:0]        magnitude_high;
  logic signed [17:0] magnitude_cross;
  logic [16:0]        magnitude_low;
  logic [15:0]        limit_high;
  logic [15:0]        limit_cross;
  logic [15:0]        limit_low;

  always_ff @(posedge clk) begin
    magnitude_high <= 16'(i_high * i_high + q_high * q_high);
    magnitude_cross <= i_high * $signed({1'b0, i_low}) + q_high * $signed({1'b0, q_low});
    magnitude_low <= i_low * i_low + q_low * q_low;
    limit_high <= t_high * t_high;
    limit_cross <= t_high * t_low;
    limit_low <= t_low * t_low;
  end

  // Add them up
  logic [31:0] magnitude;
  logic [31:0] limit;

  always_ff @(posedge clk) begin
    magnitude <= {magnitude_high, 16'd0} + {{5{magnitude_cross[17]}}, magnitude_cross, 9'd0} + {15'd0, magnitude_low};
    limit <= {limit_high, 16'd0} + {7'd0, limit_cross, 9'd0} + {16'd0, limit_low};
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
  logic [4:1] earlier_pass;
  logic [4:1] later_pass;
  logic       above;

  always_comb begin
    above = magnitude > limit;
    for (int step = 1; step <= 4; step++) begin
      at_least[step] = magnitude >= history[3 + 4 * step];
      earlier_pass[step] = at_least[step] | ~valid[3 + 4 * step] | (window[3] < 2'(step - 1));
      later_pass[step] = ~at_least[step] | ~valid[3];
    end
  end

  // Drop a candidate once a later sample in its window reaches it
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int age = 4; age <= 19; age++) begin
        candidate[age] <= 1'b0;
      end
      peak <= 1'b0;
    end else begin
      candidate[4] <= valid[3] & above & (&earlier_pass);
      for (int age = 5; age <= 19; age++) begin
        candidate[age] <= candidate[age - 1];
      end
      candidate[8] <= candidate[7] & later_pass[1];
      candidate[12] <= candidate[11] & (later_pass[2] | (window[11] < 2'd1));
      candidate[16] <= candidate[15] & (later_pass[3] | (window[15] < 2'd2));
      peak <= candidate[19] & (later_pass[4] | (window[19] < 2'd3));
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
      if (magnitude[2 * pair +: 2] != 2'b00) begin
        leading_pairs = 4'(15 - pair);
      end
    end
    normalized = magnitude << {leading_pairs, 1'b0};
  end

  always_ff @(posedge clk) begin
    k[4] <= leading_pairs;
    mh[4] <= normalized[31:14];
    mh[5] <= mh[4];
    for (int age = 5; age <= 11; age++) begin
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
    y0[5] <= seed_table[mh[4][17:12]];
    th <= th_table[mh[4][17:12]];
    for (int age = 6; age <= 8; age++) begin
      y0[age] <= y0[age - 1];
    end
  end

  // Multiply mh by th
  logic [20:0] u_high;
  logic [26:0] u_low;

  always_ff @(posedge clk) begin
    u_high <= 21'(mh[5] * th[17:9]);
    u_low <= mh[5] * th[8:0];
  end

  // Keep only u - 2^16 as a 12-bit offset, because u stays within 63547 to 67517 for
  // every seed. Bits 29:18 of the product then suffice, and the Newton step needs a
  // 15 x 12 product instead of 15 x 18.
  logic [29:0]        u_sum;
  logic signed [11:0] u_offset;

  assign u_sum = {u_high, 9'd0} + {3'd0, u_low};

  always_ff @(posedge clk) begin
    u_offset <= u_sum[29:18];
  end

  // Multiply y0 by -offset - 1
  logic signed [11:0] offset_inverse;
  logic signed [20:0] y1_high;
  logic [20:0]        y1_low;

  assign offset_inverse = ~u_offset;

  always_ff @(posedge clk) begin
    y1_high <= $signed({1'b0, y0[7]}) * $signed(offset_inverse[11:6]);
    y1_low <= y0[7] * offset_inverse[5:0];
  end

  // Add y0 * (2^17 + 1) for y0 * v
  logic [31:0] y1_sum;
  logic [14:0] y1;

  assign y1_sum = {y0[8], 17'd0} + {{5{y1_high[20]}}, y1_high, 6'd0} + {11'd0, y1_low} + {17'd0, y0[8]};

  always_ff @(posedge clk) begin
    y1 <= y1_sum[31:17];
  end

  // Scale by the threshold
  logic [22:0] ratio_high;
  logic [23:0] ratio_low;
  logic [30:0] ratio;

  always_ff @(posedge clk) begin
    ratio_high <= sample_threshold[9] * y1[14:8];
    ratio_low <= sample_threshold[9] * y1[7:0];
    ratio <= {ratio_high, 8'd0} + {7'd0, ratio_low};
  end

  // Shift by 15 - k and limit
  logic [30:0] shifted;
  logic [15:0] gain;

  assign shifted = ratio >> ~k[11];

  always_ff @(posedge clk) begin
    if (shifted[30:15] != 16'd0) begin
      gain <= 16'd0;
    end else begin
      gain <= 16'd32768 - {1'b0, shifted[14:0]};
    end
  end

  // Apply the gain
  logic signed [15:0] sample_i;
  logic signed [15:0] sample_q;
  logic signed [23:0] error_i_high;
  logic signed [23:0] error_i_low;
  logic signed [23:0] error_q_high;
  logic signed [23:0] error_q_low;

  assign sample_i = sample[12][15:0];
  assign sample_q = sample[12][31:16];

  always_ff @(posedge clk) begin
    error_i_high <= sample_i * $signed({1'b0, gain[15:8]});
    error_i_low <= sample_i * $signed({1'b0, gain[7:0]});
    error_q_high <= sample_q * $signed({1'b0, gain[15:8]});
    error_q_low <= sample_q * $signed({1'b0, gain[7:0]});
  end

  logic [31:0] error_i_sum;
  logic [31:0] error_q_sum;

  assign error_i_sum = {error_i_high, 8'd0} + {{8{error_i_low[23]}}, error_i_low};
  assign error_q_sum = {error_q_high, 8'd0} + {{8{error_q_low[23]}}, error_q_low};

  // Hold the error for the decision
  always_ff @(posedge clk) begin
    error[14] <= {error_q_sum[30:15], error_i_sum[30:15]};
    for (int age = 15; age <= 19; age++) begin
      error[age] <= error[age - 1];
    end
    peak_error <= error[19];
  end

endmodule
