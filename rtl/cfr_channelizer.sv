// Channelizer
module cfr_channelizer
  import cfr_tables_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        rst_gate,
  input  logic        scan_en,

  input  logic        capture_full [4],
  input  logic [7:0]  capture_tags [4],
  output logic        capture_read [4],
  output logic [7:0]  capture_address,
  input  logic [63:0] capture_data [4],
  output logic        capture_release [4],

  input  logic [7:0]  carrier_enable,
  input  logic [15:0] carrier_freq [8],
  input  logic [5:0]  carrier_block [8],

  output logic        pass_done,
  output logic [1:0]  pass_unit,
  output logic [2:0]  pass_carrier,
  output logic [23:0] pass_sig [4],
  output logic [23:0] pass_err [4],
  output logic        window_done,
  output logic [1:0]  window_unit
);

  // A pass takes its carrier in its first cycle, reads 256 words and ends in cycle 271
  localparam int READ_FIRST = 1;
  localparam int READ_LAST = 256;
  localparam int PASS_LAST = 271;

  logic        busy;
  logic [1:0]  unit;
  logic [1:0]  last_served;
  logic [7:0]  remaining;
  logic [2:0]  carrier;
  logic [8:0]  pass_cycle;
  logic [7:0]  word_index;
  logic [15:0] frequency;
  logic [5:0]  block_last;
  logic [15:0] phase;
  logic [5:0]  position;
  logic        first_block;

  // Clock gate of the datapath
  logic gated_clk;

  cfr_clock_gate u_gate (
    .clk         (clk),
    .enable      (rst_gate | busy),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Choose the next full unit after the one served last. Only the choice and its carriers are
  // registered in this cycle, because the released unit's capture shows its next bank in the
  // release cycle.
  logic [1:0] select_unit;
  logic [3:0] select_onehot;
  logic       select_found;
  logic [7:0] select_mask;
  logic [3:0] unit_carriers;
  logic       select_carriers;
  logic       start_service;

  always_comb begin
    select_unit = last_served;
    select_onehot = 4'd0;
    select_found = 1'b0;
    for (int offset = 1; offset <= 4; offset++) begin
      if (!select_found && capture_full[2'(last_served + 2'(offset))]) begin
        select_unit = 2'(last_served + 2'(offset));
        select_onehot = 4'd1 << 2'(last_served + 2'(offset));
        select_found = 1'b1;
      end
    end
  end

  // Test every unit for enabled carriers beside the choice, so that the choice only gates them
  always_comb begin
    for (int u = 0; u < 4; u++) begin
      unit_carriers[u] = |(capture_tags[u] & carrier_enable);
    end
  end

  assign select_carriers = |(select_onehot & unit_carriers);
  assign select_mask = capture_tags[select_unit] & carrier_enable;
  assign start_service = ~busy & select_found;

  // Take the lowest carrier left in the first cycle of a pass
  logic       pass_start;
  logic       pass_end;
  logic [2:0] next_carrier;

  assign pass_start = busy & (pass_cycle == 9'd0);
  assign pass_end = busy & (pass_cycle == 9'(PASS_LAST));

  always_comb begin
    next_carrier = 3'd0;
    for (int c = 7; c >= 0; c--) begin
      if (remaining[c]) begin
        next_carrier = 3'(c);
      end
    end
  end

  // Sequence the passes
  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      unit <= 2'd0;
      last_served <= 2'd3;
      pass_cycle <= 9'd0;
      pass_done <= 1'b0;
      window_done <= 1'b0;
      window_unit <= 2'd0;
    end else begin
      pass_done <= busy & (pass_cycle == 9'(PASS_LAST - 1));
      window_done <= (start_service & ~select_carriers) | (pass_end & ~|remaining);
      if (start_service) begin
        unit <= select_unit;
        last_served <= select_unit;
        window_unit <= select_unit;
        busy <= select_carriers;
        pass_cycle <= 9'd0;
      end else if (pass_end) begin
        busy <= |remaining;
        pass_cycle <= 9'd0;
      end else if (busy) begin
        pass_cycle <= pass_cycle + 9'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start_service) begin
      remaining <= select_mask;
    end else if (pass_start) begin
      remaining <= remaining & ~(8'd1 << next_carrier);
    end
  end

  always_ff @(posedge clk) begin
    if (pass_start) begin
      carrier <= next_carrier;
      frequency <= carrier_freq[next_carrier];
      block_last <= carrier_block[next_carrier] - 6'd1;
    end
  end

  assign pass_unit = unit;
  assign pass_carrier = carrier;

  always_comb begin
    for (int u = 0; u < 4; u++) begin
      capture_release[u] = window_done & (window_unit == 2'(u));
    end
  end

  // Read one word a cycle, antenna j mod 4 of sample j div 4
  logic       reading;
  logic [1:0] word_antenna;
  logic       block_end;

  assign reading = busy & (pass_cycle >= 9'(READ_FIRST)) & (pass_cycle <= 9'(READ_LAST));
  assign word_antenna = word_index[1:0];
  assign block_end = position == block_last;
  assign capture_address = word_index;

  always_ff @(posedge clk) begin
    if (pass_start) begin
      word_index <= 8'd0;
    end else if (reading) begin
      word_index <= word_index + 8'd1;
    end
  end

  always_comb begin
    for (int u = 0; u < 4; u++) begin
      capture_read[u] = reading & (unit == 2'(u));
    end
  end

  // Step the NCO and the block position after antenna 3
  always_ff @(posedge clk) begin
    if (pass_start) begin
      phase <= 16'd0;
      position <= 6'd0;
      first_block <= 1'b1;
    end else if (reading && word_antenna == 2'd3) begin
      phase <= phase + frequency;
      position <= block_end ? 6'd0 : position + 6'd1;
      first_block <= first_block & ~block_end;
    end
  end

  // Look up sine then cosine of the sample with one table, the index a cycle ahead
  logic [7:0]         theta;
  logic [6:0]         table_index;
  logic               table_negative;
  logic [15:0]        table_value;
  logic signed [15:0] trig_value;
  logic signed [15:0] sine_next;
  logic signed [15:0] sine [4];
  logic signed [15:0] cosine [4];

  always_comb begin
    theta = phase[15:8] + (word_antenna[1] ? 8'd64 : 8'd0);
    table_value = sine_quarter(table_index);
    trig_value = table_negative ? -$signed(table_value) : $signed(table_value);
  end

  always_ff @(posedge gated_clk) begin
    table_index <= theta[6] ? 7'(7'd64 - {1'b0, theta[5:0]}) : {1'b0, theta[5:0]};
    table_negative <= theta[7];
    if (reading && word_antenna == 2'd2) begin
      sine_next <= trig_value;
    end
    // Keep one copy per value, since each bit drives two multipliers of every value
    if (reading && word_antenna == 2'd3) begin
      for (int v = 0; v < 4; v++) begin
        sine[v] <= sine_next;
        cosine[v] <= trig_value;
      end
    end
  end

  // Carry the block flags beside the data
  logic [12:1] word_start;
  logic [12:1] word_end;
  logic [12:1] word_first;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      word_start <= '0;
      word_end <= '0;
      word_first <= '0;
    end else begin
      word_start <= {word_start[11:1], reading & (position == 6'd0)};
      word_end <= {word_end[11:1], reading & block_end};
      word_first <= {word_first[11:1], reading & first_block};
    end
  end

  // Register the served unit's word
  logic [63:0]        word;
  logic signed [15:0] value [4];

  always_ff @(posedge gated_clk) begin
    word <= capture_data[unit];
  end

  // Values in order x I, x Q, c I, c Q
  assign value[0] = word[47:32];
  assign value[1] = word[63:48];
  assign value[2] = word[15:0];
  assign value[3] = word[31:16];

  // Mix down, multiply by bytes of the sine and cosine
  logic signed [24:0] cos_low [4];
  logic signed [23:0] cos_high [4];
  logic signed [24:0] sin_low [4];
  logic signed [23:0] sin_high [4];

  always_ff @(posedge gated_clk) begin
    for (int v = 0; v < 4; v++) begin
      cos_low[v] <= value[v] * $signed({1'b0, cosine[v][7:0]});
      cos_high[v] <= value[v] * $signed(cosine[v][15:8]);
      sin_low[v] <= value[v] * $signed({1'b0, sine[v][7:0]});
      sin_high[v] <= value[v] * $signed(sine[v][15:8]);
    end
  end

  // Mix down, u = x e^-j theta and w = c e^-j theta, the high and low bytes of the trig values
  // apart and then joined
  logic signed [24:0] high_sum [4];
  logic signed [25:0] low_sum [4];
  logic signed [32:0] mixed [4];
  logic signed [16:0] mixed_value [4];

  always_ff @(posedge gated_clk) begin
    for (int pair = 0; pair < 2; pair++) begin
      high_sum[2 * pair] <= 25'(cos_high[2 * pair]) + 25'(sin_high[2 * pair + 1]);
      high_sum[2 * pair + 1] <= 25'(cos_high[2 * pair + 1]) - 25'(sin_high[2 * pair]);
      low_sum[2 * pair] <= 26'(cos_low[2 * pair]) + 26'(sin_low[2 * pair + 1]);
      low_sum[2 * pair + 1] <= 26'(cos_low[2 * pair + 1]) - 26'(sin_low[2 * pair]);
    end
  end

  always_comb begin
    for (int v = 0; v < 4; v++) begin
      mixed[v] = (33'(high_sum[v]) <<< 8) + 33'(low_sum[v]);
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int v = 0; v < 4; v++) begin
      mixed_value[v] <= mixed[v][31:15];
    end
  end

  // Integrate each antenna over its block, one ring stage per antenna. Stages 1 and 3 hold
  // inverted bits, so that each flop's inverted output drives the next one.
  logic signed [22:0] block_sum [4][4];

  always_ff @(posedge gated_clk) begin
    for (int v = 0; v < 4; v++) begin
      block_sum[0][v] <= (word_start[7] ? 23'sd0 : ~block_sum[3][v]) + 23'(mixed_value[v]);
      for (int stage = 1; stage < 4; stage++) begin
        block_sum[stage][v] <= ~block_sum[stage - 1][v];
      end
    end
  end

  // Square (U >>> 4) in three parts. Take U from ring stage 1, whose flops drive nothing else,
  // rather than from the adder's own stage.
  logic signed [18:0] scaled [4];
  logic signed [17:0] high_product [4];
  logic [16:0]        square_high [4];
  logic signed [19:0] square_cross [4];
  logic [19:0]        square_low [4];

  always_comb begin
    for (int v = 0; v < 4; v++) begin
      scaled[v] = ~block_sum[1][v][22:4];
      high_product[v] = $signed(scaled[v][18:10]) * $signed(scaled[v][18:10]);
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int v = 0; v < 4; v++) begin
      square_high[v] <= high_product[v][16:0];
      square_cross[v] <= $signed(scaled[v][18:10]) * $signed({1'b0, scaled[v][9:0]});
      square_low[v] <= scaled[v][9:0] * scaled[v][9:0];
    end
  end

  // Join the parts of each square, then add I and Q into the block power of the input (0) and
  // the cancellation (1)
  logic [37:0] square [4];
  logic [35:0] power [2];

  always_ff @(posedge gated_clk) begin
    for (int v = 0; v < 4; v++) begin
      square[v] <= ({21'd0, square_high[v]} << 20) + (38'(square_cross[v]) << 11) + {18'd0, square_low[v]};
    end
    for (int kind = 0; kind < 2; kind++) begin
      power[kind] <= 36'(square[2 * kind] + square[2 * kind + 1]);
    end
  end

  // Sum block powers per antenna. A pass sums at most 16 |x|^2 per antenna, under 2^36, so E >> 12
  // always fits 24 bits and needs no limit.
  logic [35:0] energy [4][2];
  logic [35:0] energy_base [2];
  logic [35:0] energy_next [2];
  logic [35:0] pass_total [4][2];

  always_comb begin
    for (int kind = 0; kind < 2; kind++) begin
      energy_base[kind] = word_first[12] ? 36'd0 : ~energy[3][kind];
      energy_next[kind] = word_end[12] ? energy_base[kind] + power[kind] : ~energy[3][kind];
    end
  end

  // Stages 1 and 3 hold inverted bits, as in the block sums
  always_ff @(posedge gated_clk) begin
    for (int kind = 0; kind < 2; kind++) begin
      energy[0][kind] <= energy_next[kind];
      for (int stage = 1; stage < 4; stage++) begin
        energy[stage][kind] <= ~energy[stage - 1][kind];
      end
    end
  end

  // In the pass_done cycle, antenna a sits at ring stage (1 - a) mod 4
  always_comb begin
    for (int kind = 0; kind < 2; kind++) begin
      pass_total[0][kind] = ~energy[1][kind];
      pass_total[1][kind] = energy[0][kind];
      pass_total[2][kind] = ~energy[3][kind];
      pass_total[3][kind] = energy[2][kind];
    end
  end

  always_comb begin
    for (int a = 0; a < 4; a++) begin
      pass_sig[a] = pass_total[a][0][35:12];
      pass_err[a] = pass_total[a][1][35:12];
    end
  end

endmodule
