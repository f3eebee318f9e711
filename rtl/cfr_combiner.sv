// Cancellation combiner
module cfr_combiner
  import cfr_pkg::*;
(
  input  logic               clk,
  input  logic               rst,

  input  logic signed [18:0] product_i [GENERATORS],
  input  logic signed [18:0] product_q [GENERATORS],

  input  logic               delayed_valid,
  input  logic [31:0]        delayed_data,
  input  logic [1:0]         delayed_antenna,

  output logic               out_valid,
  output logic [31:0]        out_data,
  output logic [1:0]         out_antenna,
  output logic [63:0]        capture_word
);

  localparam int PAIRS = (GENERATORS + 1) / 2;
  localparam int SUM_WIDTH = 19 + $clog2(GENERATORS);

  function automatic logic [15:0] saturate(input logic signed [SUM_WIDTH:0] value);
    if (value > 32767) begin
      return 16'h7fff;
    end else if (value < -32768) begin
      return 16'h8000;
    end else begin
      return value[15:0];
    end
  endfunction

  // Take the products over from the generators
  logic signed [18:0] arrived_i [GENERATORS];
  logic signed [18:0] arrived_q [GENERATORS];

  always_ff @(posedge clk) begin
    arrived_i <= product_i;
    arrived_q <= product_q;
  end

  // Add the products in pairs
  logic signed [19:0] pair_i [PAIRS];
  logic signed [19:0] pair_q [PAIRS];

  for (genvar j = 0; j < PAIRS; j++) begin : gen_pair
    if (2 * j + 1 < GENERATORS) begin : gen_two
      always_ff @(posedge clk) begin
        pair_i[j] <= arrived_i[2 * j] + arrived_i[2 * j + 1];
        pair_q[j] <= arrived_q[2 * j] + arrived_q[2 * j + 1];
      end
    end else begin : gen_one
      always_ff @(posedge clk) begin
        pair_i[j] <= 20'(arrived_i[2 * j]);
        pair_q[j] <= 20'(arrived_q[2 * j]);
      end
    end
  end

  // Add the pairs at full width
  logic signed [SUM_WIDTH-1:0] total_i;
  logic signed [SUM_WIDTH-1:0] total_q;
  logic signed [SUM_WIDTH-1:0] cancel_i;
  logic signed [SUM_WIDTH-1:0] cancel_q;

  always_comb begin
    total_i = '0;
    total_q = '0;
    for (int j = 0; j < PAIRS; j++) begin
      total_i = total_i + SUM_WIDTH'(pair_i[j]);
      total_q = total_q + SUM_WIDTH'(pair_q[j]);
    end
  end

  always_ff @(posedge clk) begin
    cancel_i <= total_i;
    cancel_q <= total_q;
  end

  // Carry the delayed input alongside
  logic               tree_valid;
  logic               sum_valid;
  logic [31:0]        tree_data;
  logic [31:0]        sum_data;
  logic [1:0]         tree_antenna;
  logic [1:0]         sum_antenna;

  always_ff @(posedge clk) begin
    if (rst) begin
      tree_valid <= 1'b0;
      sum_valid <= 1'b0;
    end else begin
      tree_valid <= delayed_valid;
      sum_valid <= tree_valid;
    end
  end

  always_ff @(posedge clk) begin
    tree_data <= delayed_data;
    sum_data <= tree_data;
    tree_antenna <= delayed_antenna;
    sum_antenna <= tree_antenna;
  end

  // Subtract and saturate
  logic signed [15:0]        sample_i;
  logic signed [15:0]        sample_q;
  logic signed [SUM_WIDTH:0] difference_i;
  logic signed [SUM_WIDTH:0] difference_q;

  assign sample_i = sum_data[15:0];
  assign sample_q = sum_data[31:16];
  assign difference_i = (SUM_WIDTH + 1)'(sample_i) - (SUM_WIDTH + 1)'(cancel_i);
  assign difference_q = (SUM_WIDTH + 1)'(sample_q) - (SUM_WIDTH + 1)'(cancel_q);

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      out_data <= '0;
    end else begin
      out_valid <= sum_valid;
      out_data <= sum_valid ? {saturate(difference_q), saturate(difference_i)} : '0;
    end
  end

  always_ff @(posedge clk) begin
    out_antenna <= sum_antenna;
    if (sum_valid) begin
      capture_word <= {sum_data, saturate((SUM_WIDTH + 1)'(cancel_q)), saturate((SUM_WIDTH + 1)'(cancel_i))};
    end else begin
      capture_word <= '0;
    end
  end

endmodule
