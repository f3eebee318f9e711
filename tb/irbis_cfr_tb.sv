// irbis-cfr top-level testbench
module irbis_cfr_tb;

  // Keep the clocks on picoseconds whatever the cell models declare
  timeunit 1ns;
  timeprecision 1ps;

  // Vector file sizes
  localparam int RING_WORDS = 1 << 16;
  localparam int CORE_WORDS = 1 << 20;
  localparam int SEGMENTS = 256;
  localparam int SHOWN_MISMATCHES = 8;

  // Ring script operations
  localparam logic [3:0] OP_DATA = 4'd0;
  localparam logic [3:0] OP_WRITE = 4'd1;
  localparam logic [3:0] OP_BURST = 4'd2;
  localparam logic [3:0] OP_READ = 4'd3;
  localparam logic [3:0] OP_POLL = 4'd4;
  localparam logic [3:0] OP_IDLE = 4'd5;
  localparam logic [3:0] OP_TRAFFIC = 4'd6;
  localparam logic [3:0] OP_WAIT = 4'd7;
  localparam logic [3:0] OP_CORE_RESET = 4'd8;
  localparam logic [3:0] OP_RING_RESET = 4'd9;
  localparam logic [3:0] OP_STATUS = 4'd10;
  localparam logic [3:0] OP_END = 4'd15;
  localparam logic [47:0] RING_EMPTY = {4'he, 44'h0};
  localparam int POLL_TRIES = 400;

  // Frame commands and status bits
  localparam logic [3:0] COMMAND_READ = 4'd1;
  localparam logic [3:0] COMMAND_WRITE = 4'd2;
  localparam logic [3:0] COMMAND_BURST = 4'd3;
  localparam logic [7:0] STATUS_DONE = 8'h01;
  localparam logic [7:0] STATUS_IN_RESET = 8'h02;
  localparam logic [7:0] STATUS_LATE = 8'h04;
  localparam logic [7:0] STATUS_BAD = 8'h08;

  // Bytes sent in the fields that the node fills
  localparam logic [7:0] BLANK_DATA = 8'h5a;
  localparam logic [7:0] BLANK_STATUS = 8'h00;

  // Role of each ring byte
  localparam logic [1:0] KIND_COPY = 2'd0;
  localparam logic [1:0] KIND_HOP = 2'd1;
  localparam logic [1:0] KIND_DATA = 2'd2;
  localparam logic [1:0] KIND_STATUS = 2'd3;

  // Register used by the reset loops
  localparam logic [11:0] PROBE_ADDRESS = 12'h027;
  localparam logic [31:0] PROBE_RESET = 32'h0;
  localparam int RESET_OFFSETS = 15;
  localparam int CORE_RESET_CYCLES = 6;
  localparam int RING_RESET_CYCLES = 8;
  localparam int CORE_SETTLE_CYCLES = 40;

  // Design ports
  logic        clk;
  logic        rst_n;
  logic        duc_valid;
  logic [63:0] duc_data;
  logic        dpd_valid;
  logic [63:0] dpd_data;
  logic        dpd_thr_valid;
  logic [3:0]  dpd_thr_sel;
  logic [15:0] dpd_thr_value;
  logic [7:0]  sym_strobe;
  logic        ring_clk;
  logic        ring_rst_n;
  logic        ring_in_valid;
  logic [7:0]  ring_in_data;
  logic        ring_out_valid;
  logic [7:0]  ring_out_data;
  logic        scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  irbis_cfr dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .duc_valid      (duc_valid),
    .duc_data       (duc_data),
    .dpd_valid      (dpd_valid),
    .dpd_data       (dpd_data),
    .dpd_thr_valid  (dpd_thr_valid),
    .dpd_thr_sel    (dpd_thr_sel),
    .dpd_thr_value  (dpd_thr_value),
    .sym_strobe     (sym_strobe),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Run settings
  string test_name = "workload";
  string reset_loop = "";
  real   clk_period_ns = 0.678168;
  real   ring_phase_ns = 3.002;
  int    release_gap = 0;
  bit    figures_wanted = 1'b0;
  bit    settings_read = 1'b0;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    void'($value$plusargs("ring_phase_ns=%f", ring_phase_ns));
    if (test_name == "reset_ring") reset_loop = "ring";
    if (test_name == "reset_both") reset_loop = "core,both";
    void'($value$plusargs("reset_loop=%s", reset_loop));
    void'($value$plusargs("release_gap=%d", release_gap));
    figures_wanted = (test_name == "workload") || $test$plusargs("figures");
    settings_read = 1'b1;
  end

  // Clocks
  // Start the ring clock on an even picosecond. The rising edges of clk fall on odd ones at
  // the nominal period, so the two clocks never rise at the same instant.
  initial begin
    clk = 1'b0;
    wait (settings_read);
    forever #(clk_period_ns / 2.0) clk = ~clk;
  end

  initial begin
    ring_clk = 1'b0;
    wait (settings_read);
    #(ring_phase_ns);
    forever begin
      ring_clk = 1'b1;
      #5.0;
      ring_clk = 1'b0;
      #5.0;
    end
  end

  // Resets and idle inputs
  bit core_reset_by_ring = 1'b1;
  bit core_reset_by_segment = 1'b0;
  bit ring_reset_by_ring = 1'b1;
  bit ring_reset_by_segment = 1'b0;

  assign rst_n = ~(core_reset_by_ring | core_reset_by_segment);
  assign ring_rst_n = ~(ring_reset_by_ring | ring_reset_by_segment);

  initial begin
    duc_valid = 1'b0;
    duc_data = '0;
    dpd_thr_valid = 1'b0;
    dpd_thr_sel = '0;
    dpd_thr_value = '0;
    sym_strobe = '0;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    scan_en = 1'b0;
    scan_in = '0;
  end

  // Failure and verdict
  bit run_over = 1'b0;

  task automatic fail_run(input string reason);
    if (!run_over) begin
      run_over = 1'b1;
      $display("BENCH FAIL: %s (at %0.3f ns, test %s)", reason, $realtime, test_name);
      $error("bench failed");
      $finish;
    end
    wait (1'b0);
  endtask

  // Vectors
  logic [47:0]  ring_script [RING_WORDS];
  logic [127:0] core_words [CORE_WORDS];
  logic [67:0]  expect_words [CORE_WORDS];
  int segment_start [SEGMENTS];
  int segment_length [SEGMENTS];
  int segment_count;
  int ring_length;
  longint watchdog_ns;

  function automatic bit file_exists(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic load_vectors();
    string folder;
    int core_end;
    int expect_end;
    int position;
    logic [3:0] op;
    logic [31:0] value;

    folder = {"tests/cases/", test_name, "/"};
    foreach (ring_script[i]) ring_script[i] = RING_EMPTY;
    foreach (core_words[i]) core_words[i] = '0;
    foreach (expect_words[i]) expect_words[i] = '0;
    if (!file_exists({folder, "ring.hex"}) || !file_exists({folder, "core.hex"}) ||
        !file_exists({folder, "expect.hex"})) begin
      fail_run({"missing vectors in ", folder});
    end
    $readmemh({folder, "ring.hex"}, ring_script);
    $readmemh({folder, "core.hex"}, core_words);
    $readmemh({folder, "expect.hex"}, expect_words);

    // Find the end of the script
    ring_length = 0;
    while (ring_length < RING_WORDS && ring_script[ring_length][47:44] != OP_END) begin
      if (ring_script[ring_length] === RING_EMPTY || $isunknown(ring_script[ring_length]))
        fail_run($sformatf("ring.hex has no END before entry %0d", ring_length));
      ring_length++;
    end
    if (ring_length == RING_WORDS) fail_run("ring.hex has no END");

    // Split both files into segments at their markers
    segment_count = 0;
    position = 0;
    core_end = 0;
    expect_end = 0;
    while (segment_count < SEGMENTS) begin
      core_end = position;
      while (core_end < CORE_WORDS && core_words[core_end][127] !== 1'b1) core_end++;
      expect_end = position;
      while (expect_end < CORE_WORDS && expect_words[expect_end][67] !== 1'b1) expect_end++;
      if (core_end == CORE_WORDS && expect_end == CORE_WORDS) break;
      if (core_end != expect_end)
        fail_run($sformatf("segment %0d has %0d core words but %0d expect words",
                           segment_count, core_end - position, expect_end - position));
      segment_start[segment_count] = position;
      segment_length[segment_count] = core_end - position;
      segment_count++;
      position = core_end + 1;
    end

    // Give the watchdog the time that the script can take
    watchdog_ns = 200_000;
    for (int i = 0; i < ring_length; i++) begin
      op = ring_script[i][47:44];
      value = ring_script[i][31:0];
      case (op)
        OP_BURST: watchdog_ns += 40 * longint'(value) + 200;
        OP_POLL: watchdog_ns += POLL_TRIES * 200;
        OP_IDLE: watchdog_ns += 10 * longint'(value);
        OP_CORE_RESET: watchdog_ns += 10 * longint'(value[30:0]) + 200;
        OP_RING_RESET: watchdog_ns += 10 * longint'(value) + 200;
        default: watchdog_ns += 300;
      endcase
    end
    for (int s = 0; s < segment_count; s++)
      watchdog_ns += longint'(2.0 * clk_period_ns * segment_length[s]) + 100;
    if (reset_loop != "") watchdog_ns += 200_000;

    $display("vectors of %s: %0d ring entries, %0d segments, %0d core cycles, watchdog %0d us",
             test_name, ring_length, segment_count, position - segment_count, watchdog_ns / 1000);
  endtask

  // Core clock edges, antenna phase and reset release
  longint clk_edge = 0;
  bit     slot_known = 1'b0;
  longint slot_origin = 0;
  bit     core_reset_seen = 1'b0;
  longint core_release_edge = 0;

  always @(posedge clk) begin
    clk_edge++;
    if (rst_n !== 1'b1) begin
      slot_known = 1'b0;
      core_reset_seen = 1'b1;
    end else begin
      if (core_reset_seen) begin
        core_reset_seen = 1'b0;
        core_release_edge = clk_edge;
      end
      if (!slot_known && duc_valid) begin
        slot_known = 1'b1;
        slot_origin = clk_edge;
      end
    end
  end

  // Core traffic and output check
  int     segments_requested = 0;
  int     segments_done = 0;
  bit     playing = 1'b0;
  bit     output_check_on = 1'b0;
  int     segment = 0;
  int     word = 0;
  int     mismatches = 0;
  longint total_mismatches = 0;

  // Throughput and latency of each segment
  int          valid_outputs [SEGMENTS];
  int          first_output [SEGMENTS];
  int          last_output [SEGMENTS];
  int          first_input [SEGMENTS];
  logic [63:0] first_input_data [SEGMENTS];
  int          marked_output [SEGMENTS];

  task automatic apply_core_word(input logic [127:0] value);
    core_reset_by_segment = value[126];
    ring_reset_by_segment = value[125];
    duc_valid = value[104];
    duc_data = value[103:40];
    dpd_thr_valid = value[39];
    dpd_thr_sel = value[38:35];
    dpd_thr_value = value[34:19];
    sym_strobe = value[18:11];
  endtask

  task automatic check_output(input int index);
    logic [67:0] expected;
    int cycle;

    expected = expect_words[segment_start[segment] + index];
    cycle = index;
    if (dpd_valid === 1'b1) begin
      valid_outputs[segment]++;
      if (first_output[segment] < 0) first_output[segment] = cycle;
      last_output[segment] = cycle;
      if (first_input[segment] >= 0 && marked_output[segment] < 0 && cycle > first_input[segment] &&
          dpd_data === first_input_data[segment])
        marked_output[segment] = cycle;
    end
    if (expected[66] && {dpd_valid, dpd_data} !== {expected[64], expected[63:0]}) begin
      mismatches++;
      if (mismatches <= SHOWN_MISMATCHES)
        $display("MISMATCH segment %0d cycle %0d (clk edge %0d): expected valid %b data %h_%h, got valid %b data %h_%h",
                 segment, cycle, clk_edge, expected[64], expected[63:32], expected[31:0],
                 dpd_valid, dpd_data[63:32], dpd_data[31:0]);
    end
  endtask

  always @(negedge clk) begin
    if (playing) begin
      check_output(word);
      word++;
      if (word < segment_length[segment]) begin
        if (core_words[segment_start[segment] + word][104] && first_input[segment] < 0) begin
          first_input[segment] = word;
          first_input_data[segment] = core_words[segment_start[segment] + word][103:40];
        end
        apply_core_word(core_words[segment_start[segment] + word]);
      end else begin
        apply_core_word('0);
        playing = 1'b0;
        total_mismatches += mismatches;
        $display("segment %0d ended after %0d cycles: %0d valid outputs, %0d mismatches",
                 segment, segment_length[segment], valid_outputs[segment], mismatches);
        if (mismatches > 0)
          fail_run($sformatf("%0d output mismatches in segment %0d", mismatches, segment));
        segments_done++;
      end
    end else begin
      // Check the idle outputs between segments
      if (output_check_on && (dpd_valid !== 1'b0 || dpd_data !== '0))
        fail_run($sformatf("output valid %b data %h between segments", dpd_valid, dpd_data));

      // Start the next segment on antenna slot 0
      if (segments_done < segments_requested &&
          (!slot_known || (clk_edge + 1 - slot_origin) % 4 == 0)) begin
        segment = segments_done;
        word = 0;
        mismatches = 0;
        valid_outputs[segment] = 0;
        first_output[segment] = -1;
        last_output[segment] = -1;
        first_input[segment] = -1;
        marked_output[segment] = -1;
        if (core_words[segment_start[segment]][104]) begin
          first_input[segment] = 0;
          first_input_data[segment] = core_words[segment_start[segment]][103:40];
        end
        $display("segment %0d started at clk edge %0d, %0d cycles", segment, clk_edge + 1,
                 segment_length[segment]);
        if (segment_length[segment] == 0) begin
          segments_done++;
        end else begin
          apply_core_word(core_words[segment_start[segment]]);
          playing = 1'b1;
        end
      end
    end
  end

  // Ring pin reset history, newest edge in bit 0
  logic [15:0] ring_reset_history = '1;

  always @(posedge ring_clk) begin
    ring_reset_history = {ring_reset_history[14:0], ring_rst_n !== 1'b1};
  end

  // Ring bytes on their way through the node, by the cycle that drove them
  logic        sent_valid [4] = '{default: 1'b0};
  logic [7:0]  sent_data [4] = '{default: 8'h00};
  logic [1:0]  sent_kind [4] = '{default: KIND_COPY};
  int          sent_index [4] = '{default: 0};
  longint      drive_count = 0;
  bit          ring_check_on = 1'b0;
  int          core_reset_cycles_left = 0;
  int          ring_reset_cycles_left = 0;

  // Frame under way and what came back of it
  logic [7:0]  frame [1040];
  logic [1:0]  frame_kind [1040];
  int          frame_length = 0;
  int          frame_count = 0;
  logic [7:0]  returned_status = 8'h00;
  bit          status_seen = 1'b0;
  logic [31:0] returned_data = 32'h0;
  int          data_seen = 0;
  int          bytes_excused = 0;

  // Compare ring_out with the byte that was driven three falling edges ago
  task automatic check_ring_out();
    int slot;
    logic [7:0] expected;
    bit excused;
    bit surely_reset;

    if (!ring_check_on || drive_count < 3) return;
    slot = int'((drive_count - 3) % 4);

    // A byte sampled while the pin was low, or just before, may be lost
    excused = |ring_reset_history[3:0];
    surely_reset = &ring_reset_history[5:3];
    if (excused) begin
      if (sent_valid[slot]) bytes_excused++;
      if (surely_reset && ring_out_valid !== 1'b0)
        fail_run($sformatf("ring_out_valid is %b during a ring reset", ring_out_valid));
      return;
    end

    if (ring_out_valid !== sent_valid[slot]) begin
      fail_run($sformatf("ring_out_valid is %b where byte %0d of frame %0d was due (valid %b)",
                         ring_out_valid, sent_index[slot], frame_count, sent_valid[slot]));
    end
    if (!sent_valid[slot]) return;
    if ($isunknown(ring_out_data))
      fail_run($sformatf("ring_out_data is %h at byte %0d of frame %0d", ring_out_data, sent_index[slot], frame_count));

    case (sent_kind[slot])
      KIND_HOP: begin
        expected = sent_data[slot] - 8'd1;
        if (ring_out_data !== expected)
          fail_run($sformatf("hop count of frame %0d came back as %h, expected %h", frame_count, ring_out_data, expected));
      end
      KIND_DATA: begin
        returned_data = {returned_data[23:0], ring_out_data};
        data_seen++;
      end
      KIND_STATUS: begin
        returned_status = ring_out_data;
        status_seen = 1'b1;
      end
      default: begin
        if (ring_out_data !== sent_data[slot])
          fail_run($sformatf("byte %0d of frame %0d came back as %h, sent %h",
                             sent_index[slot], frame_count, ring_out_data, sent_data[slot]));
      end
    endcase
  endtask

  // Drive the ring for one cycle and check what leaves the node
  task automatic ring_cycle(input logic valid, input logic [7:0] data, input logic [1:0] kind, input int index);
    int slot;

    if (core_reset_cycles_left > 0) begin
      core_reset_by_ring = 1'b1;
      core_reset_cycles_left--;
    end else begin
      core_reset_by_ring = 1'b0;
    end
    if (ring_reset_cycles_left > 0) begin
      ring_reset_by_ring = 1'b1;
      ring_reset_cycles_left--;
    end else begin
      ring_reset_by_ring = 1'b0;
    end

    ring_in_valid = valid;
    ring_in_data = valid ? data : 8'h00;
    slot = int'(drive_count % 4);
    sent_valid[slot] = valid;
    sent_data[slot] = data;
    sent_kind[slot] = kind;
    sent_index[slot] = index;
    drive_count++;

    @(negedge ring_clk);
    check_ring_out();
  endtask

  task automatic ring_idle(input int cycles);
    repeat (cycles) ring_cycle(1'b0, 8'h00, KIND_COPY, 0);
  endtask

  // Build frames for this node (hop count 0)
  task automatic build_header(input logic [3:0] command, input logic [11:0] address, input int words);
    frame[0] = 8'h00;
    frame[1] = {command, address[11:8]};
    frame[2] = address[7:0];
    frame[3] = 8'(words - 1);
    frame_kind[0] = KIND_HOP;
    frame_kind[1] = KIND_COPY;
    frame_kind[2] = KIND_COPY;
    frame_kind[3] = KIND_COPY;
  endtask

  task automatic build_read(input logic [11:0] address);
    build_header(COMMAND_READ, address, 1);
    for (int i = 4; i < 8; i++) begin
      frame[i] = 8'h00;
      frame_kind[i] = KIND_COPY;
    end
    for (int i = 8; i < 12; i++) begin
      frame[i] = BLANK_DATA;
      frame_kind[i] = KIND_DATA;
    end
    frame[12] = BLANK_STATUS;
    frame_kind[12] = KIND_STATUS;
    frame_length = 13;
  endtask

  task automatic build_write(input logic [11:0] address, input logic [31:0] value);
    build_header(COMMAND_WRITE, address, 1);
    for (int i = 0; i < 4; i++) begin
      frame[4 + i] = value[31 - 8 * i -: 8];
      frame_kind[4 + i] = KIND_COPY;
    end
    frame[8] = BLANK_STATUS;
    frame_kind[8] = KIND_STATUS;
    frame_length = 9;
  endtask

  // Send the frame built, stopping early at a reset when cut_at is reached
  typedef enum int {RESET_NONE, RESET_RING, RESET_CORE, RESET_BOTH} reset_kind_t;

  task automatic send_frame(input int cut_at = -1, input reset_kind_t reset_kind = RESET_NONE);
    int length;

    frame_count++;
    status_seen = 1'b0;
    data_seen = 0;
    returned_data = '0;
    returned_status = '0;
    bytes_excused = 0;
    length = frame_length;
    for (int i = 0; i < length + 2 || (cut_at >= 0 && i <= cut_at); i++) begin
      if (i == cut_at) begin
        if (reset_kind == RESET_CORE || reset_kind == RESET_BOTH)
          core_reset_cycles_left = (reset_kind == RESET_BOTH) ? RING_RESET_CYCLES : CORE_RESET_CYCLES;
        if (reset_kind == RESET_RING || reset_kind == RESET_BOTH) begin
          ring_reset_cycles_left = RING_RESET_CYCLES;
          if (i < length) length = i;
        end
      end
      if (i < length) ring_cycle(1'b1, frame[i], frame_kind[i], i);
      else ring_cycle(1'b0, 8'h00, KIND_COPY, 0);
    end
  endtask

  function automatic string status_name(input logic [7:0] status);
    case (status)
      STATUS_DONE: return "DONE";
      STATUS_IN_RESET: return "IN_RESET";
      STATUS_LATE: return "LATE";
      STATUS_BAD: return "BAD";
      default: return $sformatf("%h", status);
    endcase
  endfunction

  // Check the status that came back, and the data bytes that the status implies
  task automatic expect_status(input string what, input logic [7:0] wanted);
    if (!status_seen)
      fail_run($sformatf("%s: no status byte came back (%0d bytes lost to a reset)", what, bytes_excused));
    if (returned_status !== wanted)
      fail_run($sformatf("%s: status %s, expected %s", what, status_name(returned_status), status_name(wanted)));
  endtask

  task automatic check_read_bytes(input string what);
    if (data_seen != 4)
      fail_run($sformatf("%s: %0d of 4 data bytes came back", what, data_seen));
    if (returned_status === STATUS_IN_RESET && returned_data !== {4{BLANK_DATA}})
      fail_run($sformatf("%s: IN_RESET with data %h, expected the sent bytes %h", what, returned_data, {4{BLANK_DATA}}));
    if (returned_status === STATUS_LATE && returned_data !== 32'hffff_ffff)
      fail_run($sformatf("%s: LATE with data %h, expected ffffffff", what, returned_data));
  endtask

  task automatic ring_write(input logic [11:0] address, input logic [31:0] value);
    build_write(address, value);
    send_frame();
    expect_status($sformatf("write %h to %h", value, address), STATUS_DONE);
  endtask

  task automatic ring_read(input logic [11:0] address, output logic [31:0] value, output logic [7:0] status);
    build_read(address);
    send_frame();
    if (!status_seen) fail_run($sformatf("read of %h: no status byte came back", address));
    check_read_bytes($sformatf("read of %h", address));
    value = returned_data;
    status = returned_status;
  endtask

  // Wait for the core to leave its reset, as a CORE_RESET entry does
  task automatic wait_core_release();
    while (core_reset_cycles_left > 0) ring_idle(1);
    while (rst_n !== 1'b1 || core_reset_seen || clk_edge < core_release_edge + CORE_SETTLE_CYCLES) ring_idle(1);
  endtask

  // Run the ring script
  task automatic run_script();
    int position;
    logic [3:0] op;
    logic [11:0] address;
    logic [31:0] value;
    logic [31:0] read_value;
    logic [7:0] status;
    int tries;
    int words;
    int frames;

    position = 0;
    frames = 0;
    while (position < ring_length) begin
      op = ring_script[position][47:44];
      address = ring_script[position][43:32];
      value = ring_script[position][31:0];
      case (op)
        OP_WRITE: begin
          ring_write(address, value);
          frames++;
        end

        OP_BURST: begin
          words = int'(value);
          if (words < 1 || words > 256) fail_run($sformatf("ring.hex entry %0d: burst of %0d words", position, words));
          build_header(COMMAND_BURST, address, words);
          for (int w = 0; w < words; w++) begin
            if (ring_script[position + 1 + w][47:44] != OP_DATA)
              fail_run($sformatf("ring.hex entry %0d: burst word %0d is not a DATA entry", position, w));
            for (int b = 0; b < 4; b++) begin
              frame[4 + 4 * w + b] = ring_script[position + 1 + w][31 - 8 * b -: 8];
              frame_kind[4 + 4 * w + b] = KIND_COPY;
            end
          end
          frame_length = 5 + 4 * words;
          frame[frame_length - 1] = BLANK_STATUS;
          frame_kind[frame_length - 1] = KIND_STATUS;
          send_frame();
          expect_status($sformatf("burst of %0d words to %h", words, address), STATUS_DONE);
          $display("ring: burst of %0d words to %h done", words, address);
          position += words;
          frames++;
        end

        OP_READ: begin
          ring_read(address, read_value, status);
          expect_status($sformatf("read of %h", address), STATUS_DONE);
          if (read_value !== value)
            fail_run($sformatf("read of %h returned %h, expected %h", address, read_value, value));
          $display("ring: read of %h returned %h", address, read_value);
          frames++;
        end

        OP_POLL: begin
          tries = 0;
          do begin
            ring_read(address, read_value, status);
            tries++;
            frames++;
            if (status !== STATUS_DONE && status !== STATUS_IN_RESET)
              fail_run($sformatf("poll of %h: status %s", address, status_name(status)));
          end while ((status !== STATUS_DONE || (read_value & {16'h0, value[31:16]}) !== {16'h0, value[15:0]}) &&
                     tries < POLL_TRIES);
          if (status !== STATUS_DONE || (read_value & {16'h0, value[31:16]}) !== {16'h0, value[15:0]})
            fail_run($sformatf("poll of %h for %h under mask %h gave up after %0d reads, last %h",
                               address, value[15:0], value[31:16], tries, read_value));
          $display("ring: poll of %h met after %0d reads (%h) at %0.3f ns", address, tries, read_value, $realtime);
        end

        OP_IDLE: ring_idle(int'(value));

        OP_TRAFFIC: begin
          if (segments_requested >= segment_count)
            fail_run($sformatf("ring.hex entry %0d asks for segment %0d of %0d", position, segments_requested, segment_count));
          segments_requested++;
          $display("ring: traffic segment %0d requested after %0d frames", segments_requested - 1, frames);
          if (value[0]) while (segments_done < segments_requested) ring_idle(1);
        end

        OP_WAIT: while (segments_done < segments_requested) ring_idle(1);

        OP_CORE_RESET: begin
          $display("ring: core reset for %0d ring cycles%s", value[30:0], value[31] ? ", going on" : "");
          core_reset_cycles_left = int'(value[30:0]);
          if (!value[31]) wait_core_release();
        end

        OP_RING_RESET: begin
          $display("ring: ring reset for %0d ring cycles", value);
          ring_reset_cycles_left = int'(value);
          while (ring_reset_cycles_left > 0) ring_idle(1);
          ring_idle(4);
        end

        OP_STATUS: begin
          ring_read(address, read_value, status);
          expect_status($sformatf("status of a read of %h", address), value[7:0]);
          $display("ring: read of %h returned %s", address, status_name(status));
          frames++;
        end

        default: fail_run($sformatf("ring.hex entry %0d has op %0d", position, op));
      endcase
      position++;
    end

    // Let the last segment and resets finish
    while (segments_done < segments_requested || core_reset_cycles_left > 0 || ring_reset_cycles_left > 0)
      ring_idle(1);
    ring_idle(4);
    $display("ring: script done, %0d frames", frames);
  endtask

  // Resets at every ring cycle of a write frame
  task automatic reset_in_write(input reset_kind_t reset_kind, input int gap);
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] read_value;
    logic [7:0] status;
    logic [7:0] write_status;
    bit write_status_seen;
    string name;

    name = reset_kind == RESET_RING ? "ring" : reset_kind == RESET_CORE ? "core" : "both";
    for (int offset = 0; offset < RESET_OFFSETS; offset++) begin
      old_value = 32'ha000 | offset;
      new_value = 32'hb000 | offset;

      // Start from a known old value
      ring_write(PROBE_ADDRESS, old_value);
      ring_read(PROBE_ADDRESS, read_value, status);
      expect_status("read before the reset", STATUS_DONE);
      if (read_value !== old_value)
        fail_run($sformatf("reset loop: read %h before the reset, wrote %h", read_value, old_value));

      // Write the new value and reset at this offset
      build_write(PROBE_ADDRESS, new_value);
      send_frame(offset, reset_kind);
      write_status = returned_status;
      write_status_seen = status_seen;
      if (reset_kind == RESET_CORE) begin
        if (!write_status_seen || (write_status !== STATUS_DONE && write_status !== STATUS_IN_RESET))
          fail_run($sformatf("%s reset at byte %0d: write status %s", name, offset,
                             write_status_seen ? status_name(write_status) : "missing"));
        wait_core_release();
      end else begin
        // Start the next frame gap ring cycles after the pin rises
        while (ring_reset_cycles_left > 0 || core_reset_cycles_left > 0) ring_idle(1);
        ring_idle(gap);
      end

      // The next frame is served and shows no stale value
      ring_read(PROBE_ADDRESS, read_value, status);
      expect_status($sformatf("%s reset at byte %0d: first read after it", name, offset), STATUS_DONE);
      if (reset_kind == RESET_RING) begin
        if (read_value !== old_value && read_value !== new_value)
          fail_run($sformatf("ring reset at byte %0d: read %h, expected %h or %h", offset, read_value, old_value, new_value));
      end else begin
        if (read_value !== PROBE_RESET && read_value !== new_value)
          fail_run($sformatf("%s reset at byte %0d: read %h, expected %h or %h", name, offset, read_value, PROBE_RESET, new_value));
        if (write_status_seen && write_status === STATUS_IN_RESET && read_value !== PROBE_RESET)
          fail_run($sformatf("%s reset at byte %0d: write returned IN_RESET but was performed", name, offset));
      end
      $display("reset loop: %s reset at byte %0d, write %s, register %h after %0d cycles", name, offset,
               write_status_seen ? status_name(write_status) : "cut", read_value, gap);
    end
  endtask

  // Frames while the core is held in reset
  task automatic frames_in_core_reset();
    logic [31:0] read_value;
    logic [7:0] status;

    ring_write(PROBE_ADDRESS, 32'h0000_c0de);
    core_reset_cycles_left = 40;
    ring_idle(10);
    ring_read(12'h000, read_value, status);
    expect_status("read during a core reset", STATUS_IN_RESET);
    build_write(PROBE_ADDRESS, 32'h0000_beef);
    send_frame();
    expect_status("write during a core reset", STATUS_IN_RESET);
    wait_core_release();
    ring_read(PROBE_ADDRESS, read_value, status);
    expect_status("read after a core reset", STATUS_DONE);
    if (read_value !== PROBE_RESET)
      fail_run($sformatf("register %h reads %h after a core reset, expected %h", PROBE_ADDRESS, read_value, PROBE_RESET));
    ring_read(12'h000, read_value, status);
    expect_status("read of ID after a core reset", STATUS_DONE);
    $display("reset loop: frames during a core reset returned IN_RESET, ID %h afterwards", read_value);
  endtask

  // Main sequence
  initial begin
    wait (settings_read);
    load_vectors();
    fork
      begin
        #(real'(watchdog_ns));
        fail_run($sformatf("watchdog after %0d us", watchdog_ns / 1000));
      end
    join_none

    // Reset both domains at the start
    core_reset_cycles_left = 10;
    ring_reset_cycles_left = 10;
    @(negedge ring_clk);
    ring_idle(10);
    wait_core_release();
    ring_idle(8);
    ring_check_on = 1'b1;
    output_check_on = 1'b1;
    $display("resets released at %0.3f ns, running the script of %s", $realtime, test_name);

    run_script();

    // Follow a ring reset with a frame in the first ring cycle after the pin rises, and with one
    // on the first edge after the node leaves its reset, four edges after the pin is sampled high
    if (reset_loop != "") begin
      for (int i = 0; i < reset_loop.len(); i++) begin
        for (int gap = 1; gap <= 4; gap += 3) begin
          if (release_gap > 0 && gap != release_gap) continue;
          if (reset_loop.substr(i, i + 3) == "ring") reset_in_write(RESET_RING, gap);
          if (reset_loop.substr(i, i + 3) == "both") reset_in_write(RESET_BOTH, gap);
        end
        if (reset_loop.substr(i, i + 3) == "core") begin
          reset_in_write(RESET_CORE, 0);
          frames_in_core_reset();
        end
      end
    end

    // Figures of the segment with the most output
    if (figures_wanted) begin
      int best;
      int span;
      best = -1;
      for (int s = 0; s < segment_count && s < segments_done; s++)
        if (valid_outputs[s] > 0 && (best < 0 || valid_outputs[s] > valid_outputs[best])) best = s;
      if (best < 0) fail_run("no valid output to measure");
      span = last_output[best] - first_output[best] + 1;
      $display("FIGURE samples_per_kcycle %0d", (2 * 1000 * valid_outputs[best] + span / 2) / span);
      if (first_input[best] < 0) fail_run("no valid input to measure the latency from");
      if (marked_output[best] < 0) begin
        $display("first input sample of segment %0d not found at the output by its data, timing the first valid output", best);
        marked_output[best] = first_output[best];
      end
      $display("FIGURE latency_cycles %0d", marked_output[best] - first_input[best]);
    end

    $display("%0d segments, %0d frames checked, %0d mismatches", segments_done, frame_count, total_mismatches);
    run_over = 1'b1;
    $display("BENCH PASS");
    $finish;
  end

endmodule
