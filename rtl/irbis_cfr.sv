// irbis-cfr top level
module irbis_cfr
  import cfr_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        duc_valid,
  input  logic [63:0] duc_data,
  output logic        dpd_valid,
  output logic [63:0] dpd_data,
  input  logic        dpd_thr_valid,
  input  logic [3:0]  dpd_thr_sel,
  input  logic [15:0] dpd_thr_value,
  input  logic [7:0]  sym_strobe,

  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,

  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // Leave the scan chains to the flow
  assign scan_out = '0;

  // Synchronize both resets

  logic rst;
  logic rst_gate;
  logic ring_rst;
  logic ring_rst_gate;

  cfr_reset_sync u_core_reset (
    .clk        (clk),
    .reset_n    (rst_n),
    .reset_gate (rst_gate),
    .reset      (rst)
  );

  cfr_reset_sync u_ring_reset (
    .clk        (ring_clk),
    .reset_n    (ring_rst_n),
    .reset_gate (ring_rst_gate),
    .reset      (ring_rst)
  );

  // Carry the configuration

  logic [15:0] threshold [16];
  logic [2:0]  peak_window;
  logic [15:0] gain_floor;
  logic [15:0] weight_floor;
  logic [15:0] weight_step;
  logic [6:0]  windows;
  logic [7:0]  carrier_enable;
  logic [15:0] carrier_freq [8];
  logic [5:0]  carrier_block [8];
  logic [15:0] weight_init [8];
  logic [15:0] weight_ceil [8];
  logic [15:0] budget_sq [2][8];
  logic        commit;
  logic        load;

  // Take samples and strobes at the west edge

  logic        lane_valid [2];
  logic [31:0] lane_data [2];
  logic [1:0]  lane_antenna [2];
  logic [7:0]  strobe;

  cfr_input u_input (
    .clk          (clk),
    .rst          (rst),
    .duc_valid    (duc_valid),
    .duc_data     (duc_data),
    .sym_strobe   (sym_strobe),
    .lane_valid   (lane_valid),
    .lane_data    (lane_data),
    .lane_antenna (lane_antenna),
    .strobe       (strobe)
  );

  // Cut peaks in four units, L = 2 (stage - 1) + lane

  logic                  stage_valid [4];
  logic [31:0]           stage_data [4];
  logic [1:0]            stage_antenna [4];
  logic                  bank_select [4];
  logic [3:0]            pulse_valid;
  logic [GENERATORS-1:0] gen_drain [4];
  logic [GENERATORS-1:0] gen_idle [4];
  logic [GENERATORS-1:0] tap_write [4];
  logic [6:0]            tap_index;
  logic [31:0]           tap_value;
  logic                  peak_dropped [4];
  logic [3:0]            strobe_skipped [4];
  logic                  capture_full [4];
  logic [7:0]            capture_tags [4];
  logic                  capture_read [4];
  logic [7:0]            capture_address;
  logic [63:0]           capture_data [4];
  logic                  capture_release [4];

  cfr_stage u_lane0_stage1 (
    .clk             (clk),
    .rst             (rst),
    .rst_gate        (rst_gate),
    .scan_en         (scan_en),
    .scan_in         ('0),
    .scan_out        (),
    .in_valid        (lane_valid[0]),
    .in_data         (lane_data[0]),
    .in_antenna      (lane_antenna[0]),
    .out_valid       (stage_valid[0]),
    .out_data        (stage_data[0]),
    .out_antenna     (stage_antenna[0]),
    .threshold       ({threshold[3], threshold[2], threshold[1], threshold[0]}),
    .peak_window     (peak_window),
    .bank_select     (bank_select[0]),
    .pulse_valid     (pulse_valid[0]),
    .gen_drain       (gen_drain[0]),
    .gen_idle        (gen_idle[0]),
    .tap_write       (tap_write[0]),
    .tap_index       (tap_index),
    .tap_value       (tap_value),
    .peak_dropped    (peak_dropped[0]),
    .strobe_skipped  (strobe_skipped[0]),
    .strobe          (strobe),
    .capture_full    (capture_full[0]),
    .capture_tags    (capture_tags[0]),
    .capture_read    (capture_read[0]),
    .capture_address (capture_address),
    .capture_data    (capture_data[0]),
    .capture_release (capture_release[0])
  );

  cfr_stage u_lane1_stage1 (
    .clk             (clk),
    .rst             (rst),
    .rst_gate        (rst_gate),
    .scan_en         (scan_en),
    .scan_in         ('0),
    .scan_out        (),
    .in_valid        (lane_valid[1]),
    .in_data         (lane_data[1]),
    .in_antenna      (lane_antenna[1]),
    .out_valid       (stage_valid[1]),
    .out_data        (stage_data[1]),
    .out_antenna     (stage_antenna[1]),
    .threshold       ({threshold[7], threshold[6], threshold[5], threshold[4]}),
    .peak_window     (peak_window),
    .bank_select     (bank_select[1]),
    .pulse_valid     (pulse_valid[1]),
    .gen_drain       (gen_drain[1]),
    .gen_idle        (gen_idle[1]),
    .tap_write       (tap_write[1]),
    .tap_index       (tap_index),
    .tap_value       (tap_value),
    .peak_dropped    (peak_dropped[1]),
    .strobe_skipped  (strobe_skipped[1]),
    .strobe          (strobe),
    .capture_full    (capture_full[1]),
    .capture_tags    (capture_tags[1]),
    .capture_read    (capture_read[1]),
    .capture_address (capture_address),
    .capture_data    (capture_data[1]),
    .capture_release (capture_release[1])
  );

  // Feed stage 2 from the stage 1 output registers
  cfr_stage u_lane0_stage2 (
    .clk             (clk),
    .rst             (rst),
    .rst_gate        (rst_gate),
    .scan_en         (scan_en),
    .scan_in         ('0),
    .scan_out        (),
    .in_valid        (stage_valid[0]),
    .in_data         (stage_data[0]),
    .in_antenna      (stage_antenna[0]),
    .out_valid       (stage_valid[2]),
    .out_data        (stage_data[2]),
    .out_antenna     (stage_antenna[2]),
    .threshold       ({threshold[11], threshold[10], threshold[9], threshold[8]}),
    .peak_window     (peak_window),
    .bank_select     (bank_select[2]),
    .pulse_valid     (pulse_valid[2]),
    .gen_drain       (gen_drain[2]),
    .gen_idle        (gen_idle[2]),
    .tap_write       (tap_write[2]),
    .tap_index       (tap_index),
    .tap_value       (tap_value),
    .peak_dropped    (peak_dropped[2]),
    .strobe_skipped  (strobe_skipped[2]),
    .strobe          (strobe),
    .capture_full    (capture_full[2]),
    .capture_tags    (capture_tags[2]),
    .capture_read    (capture_read[2]),
    .capture_address (capture_address),
    .capture_data    (capture_data[2]),
    .capture_release (capture_release[2])
  );

  cfr_stage u_lane1_stage2 (
    .clk             (clk),
    .rst             (rst),
    .rst_gate        (rst_gate),
    .scan_en         (scan_en),
    .scan_in         ('0),
    .scan_out        (),
    .in_valid        (stage_valid[1]),
    .in_data         (stage_data[1]),
    .in_antenna      (stage_antenna[1]),
    .out_valid       (stage_valid[3]),
    .out_data        (stage_data[3]),
    .out_antenna     (stage_antenna[3]),
    .threshold       ({threshold[15], threshold[14], threshold[13], threshold[12]}),
    .peak_window     (peak_window),
    .bank_select     (bank_select[3]),
    .pulse_valid     (pulse_valid[3]),
    .gen_drain       (gen_drain[3]),
    .gen_idle        (gen_idle[3]),
    .tap_write       (tap_write[3]),
    .tap_index       (tap_index),
    .tap_value       (tap_value),
    .peak_dropped    (peak_dropped[3]),
    .strobe_skipped  (strobe_skipped[3]),
    .strobe          (strobe),
    .capture_full    (capture_full[3]),
    .capture_tags    (capture_tags[3]),
    .capture_read    (capture_read[3]),
    .capture_address (capture_address),
    .capture_data    (capture_data[3]),
    .capture_release (capture_release[3])
  );

  // Send samples east and take threshold updates

  logic        thr_valid;
  logic [3:0]  thr_select;
  logic [15:0] thr_value;

  cfr_output u_output (
    .clk           (clk),
    .rst           (rst),
    .lane_valid    (stage_valid[2:3]),
    .lane_data     (stage_data[2:3]),
    .dpd_valid     (dpd_valid),
    .dpd_data      (dpd_data),
    .dpd_thr_valid (dpd_thr_valid),
    .dpd_thr_sel   (dpd_thr_sel),
    .dpd_thr_value (dpd_thr_value),
    .thr_valid     (thr_valid),
    .thr_select    (thr_select),
    .thr_value     (thr_value)
  );

  // Measure the carriers and steer the weights

  logic        pass_done;
  logic [1:0]  pass_unit;
  logic [2:0]  pass_carrier;
  logic [23:0] pass_sig [4];
  logic [23:0] pass_err [4];
  logic        window_done;
  logic [1:0]  window_unit;
  logic [15:0] weight [4][8];
  logic [3:0]  frozen;
  logic [3:0]  build_request;

  cfr_channelizer u_channelizer (
    .clk             (clk),
    .rst             (rst),
    .rst_gate        (rst_gate),
    .scan_en         (scan_en),
    .capture_full    (capture_full),
    .capture_tags    (capture_tags),
    .capture_read    (capture_read),
    .capture_address (capture_address),
    .capture_data    (capture_data),
    .capture_release (capture_release),
    .carrier_enable  (carrier_enable),
    .carrier_freq    (carrier_freq),
    .carrier_block   (carrier_block),
    .pass_done       (pass_done),
    .pass_unit       (pass_unit),
    .pass_carrier    (pass_carrier),
    .pass_sig        (pass_sig),
    .pass_err        (pass_err),
    .window_done     (window_done),
    .window_unit     (window_unit)
  );

  cfr_tracker u_tracker (
    .clk            (clk),
    .rst            (rst),
    .rst_gate       (rst_gate),
    .scan_en        (scan_en),
    .pass_done      (pass_done),
    .pass_unit      (pass_unit),
    .pass_carrier   (pass_carrier),
    .pass_sig       (pass_sig),
    .pass_err       (pass_err),
    .window_done    (window_done),
    .window_unit    (window_unit),
    .carrier_enable (carrier_enable),
    .budget_sq      (budget_sq),
    .weight_floor   (weight_floor),
    .weight_step    (weight_step),
    .weight_ceil    (weight_ceil),
    .weight_init    (weight_init),
    .windows        (windows),
    .commit         (commit),
    .weight         (weight),
    .frozen         (frozen),
    .build_request  (build_request)
  );

  // Build the pulses

  logic        load_open;
  logic        busy;
  logic [3:0]  pending;
  logic [3:0]  refused;
  logic        library_request;
  logic        library_write;
  logic [9:0]  library_address;
  logic [31:0] library_write_data;
  logic        library_ack;
  logic [31:0] library_read_data;

  cfr_pulse_builder u_builder (
    .clk                (clk),
    .rst                (rst),
    .rst_gate           (rst_gate),
    .scan_en            (scan_en),
    .weight             (weight),
    .carrier_enable     (carrier_enable),
    .gain_floor         (gain_floor),
    .build_request      (build_request),
    .commit             (commit),
    .load               (load),
    .load_open          (load_open),
    .busy               (busy),
    .pending            (pending),
    .refused            (refused),
    .pulse_valid        (pulse_valid),
    .bank_select        (bank_select),
    .gen_drain          (gen_drain),
    .gen_idle           (gen_idle),
    .tap_write          (tap_write),
    .tap_index          (tap_index),
    .tap_value          (tap_value),
    .library_request    (library_request),
    .library_write      (library_write),
    .library_address    (library_address),
    .library_write_data (library_write_data),
    .library_ack        (library_ack),
    .library_read_data  (library_read_data)
  );

  // Hold the registers

  logic        command_valid;
  logic        command_write;
  logic [11:0] command_address;
  logic [31:0] command_data;
  logic        command_pop;
  logic        response_push;
  logic [31:0] response_data;

  cfr_regs u_regs (
    .clk                (clk),
    .rst                (rst),
    .command_valid      (command_valid),
    .command_write      (command_write),
    .command_address    (command_address),
    .command_data       (command_data),
    .command_pop        (command_pop),
    .response_push      (response_push),
    .response_data      (response_data),
    .thr_valid          (thr_valid),
    .thr_select         (thr_select),
    .thr_value          (thr_value),
    .threshold          (threshold),
    .peak_window        (peak_window),
    .gain_floor         (gain_floor),
    .weight_floor       (weight_floor),
    .weight_step        (weight_step),
    .windows            (windows),
    .carrier_enable     (carrier_enable),
    .carrier_freq       (carrier_freq),
    .carrier_block      (carrier_block),
    .weight_init        (weight_init),
    .weight_ceil        (weight_ceil),
    .budget_sq          (budget_sq),
    .commit             (commit),
    .load               (load),
    .library_request    (library_request),
    .library_write      (library_write),
    .library_address    (library_address),
    .library_write_data (library_write_data),
    .library_ack        (library_ack),
    .library_read_data  (library_read_data),
    .load_open          (load_open),
    .busy               (busy),
    .pending            (pending),
    .refused            (refused),
    .pulse_valid        (pulse_valid),
    .frozen             (frozen),
    .weight             (weight),
    .peak_dropped       (peak_dropped),
    .strobe_skipped     (strobe_skipped),
    .pass_done          (pass_done),
    .pass_unit          (pass_unit),
    .pass_carrier       (pass_carrier),
    .pass_sig           (pass_sig),
    .pass_err           (pass_err)
  );

  // Serve the register ring

  logic        ring_command_push;
  logic        ring_command_write;
  logic [11:0] ring_command_address;
  logic [31:0] ring_command_data;
  logic        ring_command_full;
  logic        ring_response_valid;
  logic [31:0] ring_response_data;
  logic        ring_response_pop;
  logic        ring_core_in_reset;

  cfr_ring_node u_ring_node (
    .ring_clk             (ring_clk),
    .ring_rst             (ring_rst),
    .ring_in_valid        (ring_in_valid),
    .ring_in_data         (ring_in_data),
    .ring_out_valid       (ring_out_valid),
    .ring_out_data        (ring_out_data),
    .ring_command_push    (ring_command_push),
    .ring_command_write   (ring_command_write),
    .ring_command_address (ring_command_address),
    .ring_command_data    (ring_command_data),
    .ring_command_full    (ring_command_full),
    .ring_response_valid  (ring_response_valid),
    .ring_response_data   (ring_response_data),
    .ring_response_pop    (ring_response_pop),
    .ring_core_in_reset   (ring_core_in_reset)
  );

  cfr_ring_cdc u_ring_cdc (
    .ring_clk             (ring_clk),
    .ring_rst             (ring_rst),
    .clk                  (clk),
    .rst                  (rst),
    .ring_command_push    (ring_command_push),
    .ring_command_write   (ring_command_write),
    .ring_command_address (ring_command_address),
    .ring_command_data    (ring_command_data),
    .ring_command_full    (ring_command_full),
    .ring_response_valid  (ring_response_valid),
    .ring_response_data   (ring_response_data),
    .ring_response_pop    (ring_response_pop),
    .ring_core_in_reset   (ring_core_in_reset),
    .command_valid        (command_valid),
    .command_write        (command_write),
    .command_address      (command_address),
    .command_data         (command_data),
    .command_pop          (command_pop),
    .response_push        (response_push),
    .response_data        (response_data)
  );

endmodule
