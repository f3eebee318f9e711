// Cancellation stage
module cfr_stage
  import cfr_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    rst_gate,
  input  logic                    scan_en,
  input  logic [STAGE_CHAINS-1:0] scan_in,
  output logic [STAGE_CHAINS-1:0] scan_out,

  input  logic                  in_valid,
  input  logic [31:0]           in_data,
  input  logic [1:0]            in_antenna,
  output logic                  out_valid,
  output logic [31:0]           out_data,
  output logic [1:0]            out_antenna,

  input  logic [63:0]           threshold,
  input  logic [2:0]            peak_window,

  input  logic                  bank_select,
  input  logic                  pulse_valid,
  input  logic [GENERATORS-1:0] gen_drain,
  output logic [GENERATORS-1:0] gen_idle,
  input  logic [GENERATORS-1:0] tap_write,
  input  logic [6:0]            tap_index,
  input  logic [31:0]           tap_value,

  output logic                  peak_dropped,
  output logic [3:0]            strobe_skipped,

  input  logic [7:0]            strobe,
  output logic                  capture_full,
  output logic [7:0]            capture_tags,
  input  logic                  capture_read,
  input  logic [7:0]            capture_address,
  output logic [63:0]           capture_data,
  input  logic                  capture_release
);

  // Leave the scan chains to the flow
  assign scan_out = '0;

  // Detect the peaks
  logic [15:0] antenna_threshold [4];
  logic        peak;
  logic [31:0] peak_error;
  logic [1:0]  peak_antenna;

  for (genvar antenna = 0; antenna < 4; antenna++) begin : gen_threshold
    assign antenna_threshold[antenna] = threshold[16 * antenna +: 16];
  end

  cfr_peak u_peak (
    .clk          (clk),
    .rst          (rst),
    .in_valid     (in_valid),
    .in_data      (in_data),
    .in_antenna   (in_antenna),
    .threshold    (antenna_threshold),
    .peak_window  (peak_window),
    .peak         (peak),
    .peak_error   (peak_error),
    .peak_antenna (peak_antenna)
  );

  // Give each peak a generator
  logic [GENERATORS-1:0] start;
  logic [1:0]            start_antenna;
  logic [31:0]           start_error;
  logic                  start_bank;
  logic [3:0]            slot_busy [GENERATORS];

  cfr_alloc u_alloc (
    .clk           (clk),
    .rst           (rst),
    .peak          (peak),
    .peak_error    (peak_error),
    .peak_antenna  (peak_antenna),
    .pulse_valid   (pulse_valid),
    .bank_select   (bank_select),
    .gen_drain     (gen_drain),
    .slot_busy     (slot_busy),
    .start         (start),
    .start_antenna (start_antenna),
    .start_error   (start_error),
    .start_bank    (start_bank),
    .gen_idle      (gen_idle),
    .peak_dropped  (peak_dropped)
  );

  // Run the pulses
  logic signed [18:0] product_i [GENERATORS];
  logic signed [18:0] product_q [GENERATORS];

  for (genvar g = 0; g < GENERATORS; g++) begin : gen_generator
    cfr_pulse_gen u_generator (
      .clk           (clk),
      .rst           (rst),
      .rst_gate      (rst_gate),
      .scan_en       (scan_en),
      .start         (start[g]),
      .start_antenna (start_antenna),
      .start_error   (start_error),
      .start_bank    (start_bank),
      .slot_busy     (slot_busy[g]),
      .tap_write     (tap_write[g]),
      .tap_index     (tap_index),
      .tap_value     (tap_value),
      .bank_select   (bank_select),
      .product_i     (product_i[g]),
      .product_q     (product_q[g])
    );
  end

  // Align the input with the pulses
  logic        delayed_valid;
  logic [31:0] delayed_data;
  logic [1:0]  delayed_antenna;

  cfr_delay u_delay (
    .clk             (clk),
    .rst             (rst),
    .in_valid        (in_valid),
    .in_data         (in_data),
    .in_antenna      (in_antenna),
    .delayed_valid   (delayed_valid),
    .delayed_data    (delayed_data),
    .delayed_antenna (delayed_antenna)
  );

  // Subtract the pulses
  logic [63:0] capture_word;

  cfr_combiner u_combiner (
    .clk             (clk),
    .rst             (rst),
    .product_i       (product_i),
    .product_q       (product_q),
    .delayed_valid   (delayed_valid),
    .delayed_data    (delayed_data),
    .delayed_antenna (delayed_antenna),
    .out_valid       (out_valid),
    .out_data        (out_data),
    .out_antenna     (out_antenna),
    .capture_word    (capture_word)
  );

  // Capture windows for the channelizer
  cfr_capture u_capture (
    .clk             (clk),
    .rst             (rst),
    .rst_gate        (rst_gate),
    .scan_en         (scan_en),
    .sample_valid    (out_valid),
    .sample_antenna  (out_antenna),
    .sample_word     (capture_word),
    .strobe          (strobe),
    .strobe_skipped  (strobe_skipped),
    .capture_full    (capture_full),
    .capture_tags    (capture_tags),
    .capture_read    (capture_read),
    .capture_address (capture_address),
    .capture_data    (capture_data),
    .capture_release (capture_release)
  );

endmodule
