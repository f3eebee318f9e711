// West input registers
module cfr_input (
  input  logic        clk,
  input  logic        rst,
  input  logic        duc_valid,
  input  logic [63:0] duc_data,
  input  logic [7:0]  sym_strobe,
  output logic        lane_valid [2],
  output logic [31:0] lane_data [2],
  output logic [1:0]  lane_antenna [2],
  output logic [7:0]  strobe
);

  // Register the ports, ignoring them during the core reset

  logic        port_valid;
  logic [63:0] port_data;
  logic [7:0]  port_strobe;

  always_ff @(posedge clk) begin
    if (rst) begin
      port_valid  <= 1'b0;
      port_strobe <= 8'd0;
    end else begin
      port_valid  <= duc_valid;
      port_strobe <= sym_strobe;
    end
    port_data <= duc_data;
  end

  // Count antenna slots from the first valid sample

  logic       slot_started;
  logic [1:0] port_slot;

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_started <= 1'b0;
      port_slot    <= 2'd0;
    end else if (slot_started | port_valid) begin
      slot_started <= 1'b1;
      port_slot    <= port_slot + 2'd1;
    end
  end

  // Carry each lane to its stage 1 input register

  logic        carry_valid [2];
  logic [31:0] carry_data [2];
  logic [1:0]  carry_antenna [2];
  logic [7:0]  carry_strobe;

  for (genvar lane = 0; lane < 2; lane++) begin : gen_lane
    always_ff @(posedge clk) begin
      if (rst) begin
        carry_valid[lane] <= 1'b0;
        carry_data[lane]  <= 32'd0;
        lane_valid[lane]  <= 1'b0;
        lane_data[lane]   <= 32'd0;
      end else begin
        carry_valid[lane] <= port_valid;
        carry_data[lane]  <= port_valid ? port_data[32*lane +: 32] : 32'd0;
        lane_valid[lane]  <= carry_valid[lane];
        lane_data[lane]   <= carry_data[lane];
      end
      carry_antenna[lane] <= port_slot;
      lane_antenna[lane]  <= carry_antenna[lane];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      carry_strobe <= 8'd0;
      strobe       <= 8'd0;
    end else begin
      carry_strobe <= port_strobe;
      strobe       <= carry_strobe;
    end
  end

endmodule
