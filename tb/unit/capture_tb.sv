// Capture unit testbench
module capture_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam realtime CLK_PERIOD = 0.678168ns;
  localparam int WINDOW = 256;
  localparam int READ_LATENCY = 3;
  localparam int GATE_HOLD = 2;
  localparam int RESET_CYCLES = 20;
  localparam int TIMEOUT_CYCLES = 20000;
  localparam int SHOWN_ERRORS = 4;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        rst_gate;
  logic        rst;
  logic        sample_valid = 1'b0;
  logic [1:0]  sample_antenna = '0;
  logic [63:0] sample_word = '0;
  logic [7:0]  strobe = '0;
  logic [3:0]  strobe_skipped;
  logic        capture_full;
  logic [7:0]  capture_tags;
  logic        capture_read = 1'b0;
  logic [7:0]  capture_address = '0;
  logic [63:0] capture_data;
  logic        capture_release = 1'b0;

  cfr_reset_sync u_reset (
    .clk        (clk),
    .reset_n    (rst_n),
    .reset_gate (rst_gate),
    .reset      (rst)
  );

  cfr_capture dut (
    .clk             (clk),
    .rst             (rst),
    .rst_gate        (rst_gate),
    .scan_en         (1'b0),
    .sample_valid    (sample_valid),
    .sample_antenna  (sample_antenna),
    .sample_word     (sample_word),
    .strobe          (strobe),
    .strobe_skipped  (strobe_skipped),
    .capture_full    (capture_full),
    .capture_tags    (capture_tags),
    .capture_read    (capture_read),
    .capture_address (capture_address),
    .capture_data    (capture_data),
    .capture_release (capture_release)
  );

  always #(CLK_PERIOD / 2) clk = ~clk;

  // Error counts by check
  int errors [string];
  int error_total;
  int cycle;

  task automatic fail(string check, string message);
    if (!errors.exists(check)) errors[check] = 0;
    errors[check]++;
    error_total++;
    if (errors[check] <= SHOWN_ERRORS) $error("%s: %s at cycle %0d", check, message, cycle);
  endtask

  // Reference state, from the three steps of the specification's section Capture
  logic [7:0]  model_pending;
  bit          model_filling;
  int          model_address;
  bit          model_fill_bank;
  bit   [1:0]  model_full;
  logic [7:0]  model_tags [2];
  bit          model_read_bank;
  logic [63:0] model_words [2][WINDOW];
  int          windows;
  int          skipped_expected;

  // Reads in flight: bank, address and the cycle at which the data must show
  typedef struct {
    bit          bank;
    logic [7:0]  address;
    logic [63:0] word;
    int          due;
  } read_t;
  read_t reads [$];
  int    reads_checked;

  // Cycles since the capture last had work, and the checks made
  int quiet;
  int idle_checked;
  int reset_checked;
  bit started;
  bit last_read;
  bit last_read_bank;

  task automatic check_bank_read(string bank, logic read, bit requested);
    if (read === 1'b1 && !requested) fail("BANK READ UNUSED", $sformatf("%s bank read with no read of it", bank));
    if (read !== 1'b1 && requested) fail("BANK READ MISSING", $sformatf("%s bank not read for its read", bank));
  endtask

  always @(posedge clk) begin
    logic [7:0] pending_now;
    bit         bank_free;
    bit         start;
    bit         writing;
    int         repeats;
    read_t      read;

    cycle++;
    if (rst) started = 1'b1;

    // Step the reference's inputs for this cycle
    pending_now = model_pending | strobe;
    repeats = $countones(model_pending & strobe);
    bank_free = !model_full[model_fill_bank] || (capture_release && model_read_bank == model_fill_bank);
    start = !model_filling && pending_now != 0 && bank_free && sample_valid && sample_antenna == 2'd0;
    writing = start || model_filling;
    if (rst_gate || rst || strobe != 0 || capture_read || capture_release || writing || pending_now != 0) quiet = 0;
    else quiet++;

    // Check the ports against the reference
    if (started && !rst && !capture_release) begin
      if (capture_full !== model_full[model_read_bank])
        fail("CAPTURE FULL", $sformatf("capture_full %b, expected %b", capture_full, model_full[model_read_bank]));
      if (model_full[model_read_bank] && capture_tags !== model_tags[model_read_bank])
        fail("CAPTURE TAGS", $sformatf("capture_tags %h, expected %h", capture_tags, model_tags[model_read_bank]));
    end
    if (started && !rst && strobe_skipped !== 4'(skipped_expected))
      fail("SKIP COUNT", $sformatf("strobe_skipped %0d, expected %0d", strobe_skipped, skipped_expected));
    while (reads.size() > 0 && reads[0].due == cycle) begin
      read = reads.pop_front();
      reads_checked++;
      if (capture_data !== read.word)
        fail("CAPTURE DATA", $sformatf("bank %0d address %0d read %h, expected %h", read.bank, read.address,
                                       capture_data, read.word));
    end

    // Check the clock gate. The specification has the enable include the reset, and the gate stop
    // the capture while it is idle without defining idle. Idle here means no carrier pending, no
    // window filling, and no strobe, read or release in this cycle or the two before it, since a
    // read's data reaches the wrapper's register two cycles after the registered address.
    if (rst_gate) begin
      reset_checked++;
      if (dut.gate_enable !== 1'b1) fail("GATE CLOSED IN RESET", "gate_enable low while rst_gate is high");
    end else if (started && quiet > GATE_HOLD) begin
      idle_checked++;
      if (dut.gate_enable !== 1'b0) fail("GATE OPEN WHILE IDLE", "gate_enable high while the capture is idle");
    end

    // Check that a bank is read only for a read of that bank. The specification is silent here, and
    // this is what a user of a single-ported SRAM expects: a read whose data is never selected costs
    // power, and takes the port. The request is registered once before it reaches the bank.
    if (started) begin
      check_bank_read("ping", dut.u_sram_ping.read, last_read && !last_read_bank);
      check_bank_read("pong", dut.u_sram_pong.read, last_read && last_read_bank);
    end
    last_read = capture_read;
    last_read_bank = model_read_bank;

    // Advance the reference
    if (rst) begin
      model_pending = '0;
      model_filling = 1'b0;
      model_address = 0;
      model_fill_bank = 1'b0;
      model_full = '0;
      model_tags[0] = '0;
      model_tags[1] = '0;
      model_read_bank = 1'b0;
      skipped_expected = 0;
      reads.delete();
    end else begin
      skipped_expected = repeats;

      if (start) begin
        model_tags[model_fill_bank] = pending_now;
        model_pending = '0;
        model_address = 0;
        windows++;
      end else begin
        model_pending = pending_now;
      end

      if (capture_read) begin
        if (!model_full[model_read_bank]) fail("BENCH", "read of a bank that is not full");
        reads.push_back('{bank: model_read_bank, address: capture_address,
                          word: model_words[model_read_bank][capture_address], due: cycle + READ_LATENCY});
      end
      if (capture_release) begin
        model_full[model_read_bank] = 1'b0;
        model_read_bank = !model_read_bank;
      end

      if (writing) begin
        model_words[model_fill_bank][model_address] = sample_word;
        model_address++;
        model_filling = model_address < WINDOW;
        if (!model_filling) begin
          model_full[model_fill_bank] = 1'b1;
          model_fill_bank = !model_fill_bank;
        end
      end
    end
  end

  // Drive every input on the falling edge, because a simulator may clock the gated flip-flops after
  // an input driven at the same rising edge has already changed.

  // Sample stream: antennas 0 to 3 in turn, one a cycle
  bit stream_on;

  always @(negedge clk) begin
    sample_valid <= stream_on;
    sample_antenna <= sample_antenna + 2'd1;
    sample_word <= {$urandom, $urandom};
  end

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic pulse_strobe(logic [7:0] carriers);
    @(negedge clk);
    strobe <= carriers;
    @(negedge clk);
    strobe <= '0;
  endtask

  task automatic wait_full(int banks);
    int waited = 0;
    while ($countones(model_full) < banks) begin
      @(negedge clk);
      if (++waited > 4 * WINDOW) $fatal(1, "capture: no window filled within %0d cycles", waited);
    end
  endtask

  task automatic wait_window_done;
    int waited = 0;
    @(negedge clk);
    while (model_filling) begin
      @(negedge clk);
      if (++waited > 2 * WINDOW) $fatal(1, "capture: the window did not end within %0d cycles", waited);
    end
  endtask

  // Read the oldest full bank in the given order with a gap every few reads, then release it
  task automatic read_window(bit shuffled, int gap_every);
    int order [WINDOW];
    for (int word = 0; word < WINDOW; word++) order[word] = word;
    if (shuffled) order.shuffle();
    if (!model_full[model_read_bank]) $fatal(1, "capture: no full bank to read");
    for (int word = 0; word < WINDOW; word++) begin
      @(negedge clk);
      capture_read <= 1'b1;
      capture_address <= 8'(order[word]);
      if (gap_every > 0 && word % gap_every == gap_every - 1) begin
        @(negedge clk);
        capture_read <= 1'b0;
      end
    end
    @(negedge clk);
    capture_read <= 1'b0;
    wait_cycles(READ_LATENCY);
    capture_release <= 1'b1;
    @(negedge clk);
    capture_release <= 1'b0;
  endtask

  task automatic core_reset;
    @(negedge clk);
    rst_n <= 1'b0;
    wait_cycles(RESET_CYCLES);
    rst_n <= 1'b1;
    wait_cycles(8);
  endtask

  initial begin
    void'($urandom(1));
    $display("capture: core reset, then idle with the samples running");
    stream_on = 1'b1;
    core_reset();
    wait_cycles(40);

    $display("capture: window into ping for carriers 0 and 3, a repeated strobe of carrier 5 while it fills");
    pulse_strobe(8'h09);
    wait_cycles(100);
    pulse_strobe(8'h20);
    pulse_strobe(8'h20);
    wait_window_done();

    $display("capture: window into pong for carrier 5, then all eight carriers wait for a free bank");
    wait_cycles(20);
    pulse_strobe(8'hff);
    wait_full(2);
    wait_cycles(30);

    $display("capture: read ping in order, release it, and read pong shuffled while ping fills again");
    read_window(1'b0, 0);
    read_window(1'b1, 7);

    $display("capture: read the new ping window with gaps, then idle with both banks free");
    wait_window_done();
    wait_cycles(10);
    read_window(1'b1, 3);
    wait_cycles(60);

    $display("capture: core reset in the middle of a window, then idle");
    pulse_strobe(8'h42);
    wait_cycles(90);
    core_reset();
    wait_cycles(40);

    $display("capture: %0d windows, %0d reads checked, gate checked in %0d idle and %0d reset cycles",
             windows, reads_checked, idle_checked, reset_checked);
    if (reads.size() != 0) fail("CAPTURE DATA", $sformatf("%0d reads never checked", reads.size()));
    foreach (errors[check]) $display("capture: %s failed %0d times", check, errors[check]);
    if (error_total == 0 && windows >= 4 && reads_checked == 3 * WINDOW && idle_checked > 100 && reset_checked > 0)
    begin
      $display("UNIT PASS");
      $finish;
    end else begin
      $display("UNIT FAIL");
      $fatal(1, "capture: %0d errors", error_total);
    end
  end

  initial begin
    #(TIMEOUT_CYCLES * CLK_PERIOD);
    $display("UNIT FAIL");
    $fatal(1, "capture: watchdog at %0d cycles", TIMEOUT_CYCLES);
  end

endmodule
