// East output registers
module cfr_output (
  input  logic        clk,
  input  logic        rst,
  input  logic        lane_valid [2],
  input  logic [31:0] lane_data [2],
  output logic        dpd_valid,
  output logic [63:0] dpd_data,
  input  logic        dpd_thr_valid,
  input  logic [3:0]  dpd_thr_sel,
  input  logic [15:0] dpd_thr_value,
  output logic        thr_valid,
  output logic [3:0]  thr_select,
  output logic [15:0] thr_value
);

  // Register the samples, zero whenever they are not valid

  logic        carry_valid;
  logic [63:0] carry_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      carry_valid <= 1'b0;
      carry_data  <= 64'd0;
      dpd_valid   <= 1'b0;
      dpd_data    <= 64'd0;
    end else begin
      carry_valid       <= lane_valid[0] | lane_valid[1];
      carry_data[31:0]  <= lane_valid[0] ? lane_data[0] : 32'd0;
      carry_data[63:32] <= lane_valid[1] ? lane_data[1] : 32'd0;
      dpd_valid         <= carry_valid;
      dpd_data          <= carry_data;
    end
  end

  // Register threshold updates, ignoring them during the core reset

  always_ff @(posedge clk) begin
    if (rst) begin
      thr_valid <= 1'b0;
    end else begin
      thr_valid <= dpd_thr_valid;
    end
    thr_select <= dpd_thr_sel;
    thr_value  <= dpd_thr_value;
  end

endmodule
