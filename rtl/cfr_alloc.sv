// Generator allocation
module cfr_alloc
  import cfr_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,

  input  logic                  peak,
  input  logic [31:0]           peak_error,
  input  logic [1:0]            peak_antenna,

  input  logic                  pulse_valid,
  input  logic                  bank_select,
  input  logic [GENERATORS-1:0] gen_drain,
  input  logic [3:0]            slot_busy [GENERATORS],

  output logic [GENERATORS-1:0] start,
  output logic [1:0]            start_antenna,
  output logic [31:0]           start_error,
  output logic                  start_bank,

  output logic [GENERATORS-1:0] gen_idle,
  output logic                  peak_dropped
);

  // The last of 128 taps is read 509 cycles after the allocation
  localparam int IDLE_AGE = 510;
  localparam int AGE_LIMIT = 511;

  logic                  held_peak;
  logic [31:0]           held_error;
  logic [1:0]            held_antenna;
  logic                  due_peak;
  logic [31:0]           due_error;
  logic [1:0]            due_antenna;
  logic [GENERATORS-1:0] available;
  logic [GENERATORS-1:0] chosen;
  logic [GENERATORS-1:0] grant;
  logic                  allocate;
  logic [8:0]            age [GENERATORS];

  // Carry the peak to its allocation cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      held_peak <= 1'b0;
      due_peak <= 1'b0;
    end else begin
      held_peak <= peak;
      due_peak <= held_peak;
    end
  end

  always_ff @(posedge clk) begin
    held_error <= peak_error;
    held_antenna <= peak_antenna;
    due_error <= held_error;
    due_antenna <= held_antenna;
  end

  // Pick the lowest generator whose slot is free and which is not draining
  always_comb begin
    for (int g = 0; g < GENERATORS; g++) begin
      available[g] = ~slot_busy[g][due_antenna] & ~gen_drain[g];
    end
  end

  assign chosen = available & (~available + GENERATORS'(1));
  assign allocate = due_peak & pulse_valid;
  assign grant = allocate ? chosen : '0;

  // Register the start for the generators
  always_ff @(posedge clk) begin
    if (rst) begin
      start <= '0;
      peak_dropped <= 1'b0;
    end else begin
      start <= grant;
      peak_dropped <= allocate & ~|available;
    end
  end

  always_ff @(posedge clk) begin
    start_antenna <= due_antenna;
    start_error <= due_error;
    start_bank <= bank_select;
  end

  // Count the cycles since each generator was last given a peak
  always_ff @(posedge clk) begin
    for (int g = 0; g < GENERATORS; g++) begin
      if (rst) begin
        age[g] <= 9'(AGE_LIMIT);
        gen_idle[g] <= 1'b1;
      end else if (grant[g]) begin
        age[g] <= 9'd1;
        gen_idle[g] <= 1'b0;
      end else begin
        if (age[g] != 9'(AGE_LIMIT)) begin
          age[g] <= age[g] + 9'd1;
        end
        gen_idle[g] <= age[g] >= 9'(IDLE_AGE - 1);
      end
    end
  end

endmodule
