// Ring FIFO unit testbench
module ring_cdc_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam realtime CLK_PERIOD = 0.678168ns;
  localparam realtime RING_PERIOD = 10ns;
  localparam realtime RING_OFFSET = 3.7ns;
  localparam int DEPTH = 8;
  localparam int CORE_RESET_CYCLES = 6;
  localparam int RING_RESET_CYCLES = 8;
  localparam int READ_DELAY = 2;
  localparam int READY_CYCLES = 40;
  localparam int DRAIN_CYCLES = 200;
  localparam realtime TIMEOUT = 50us;
  localparam int SHOWN_ERRORS = 4;

  logic        clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic        rst_gate;
  logic        rst;
  logic        ring_rst_gate;
  logic        ring_rst;

  logic        ring_command_push = 1'b0;
  logic        ring_command_write = 1'b0;
  logic [11:0] ring_command_address = '0;
  logic [31:0] ring_command_data = '0;
  logic        ring_command_full;
  logic        ring_response_valid;
  logic [31:0] ring_response_data;
  logic        ring_response_pop;
  logic        ring_core_in_reset;
  logic        command_valid;
  logic        command_write;
  logic [11:0] command_address;
  logic [31:0] command_data;
  logic        command_pop;
  logic        response_push = 1'b0;
  logic [31:0] response_data = '0;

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

  cfr_ring_cdc dut (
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

  // Run both clocks at their functional periods, out of phase
  always #(CLK_PERIOD / 2) clk = ~clk;

  initial begin
    #(RING_OFFSET);
    forever #(RING_PERIOD / 2) ring_clk = ~ring_clk;
  end

  // Error counts by check
  int errors [string];
  int error_total;

  function automatic void fail(string check, string message);
    if (!errors.exists(check)) errors[check] = 0;
    errors[check]++;
    error_total++;
    if (errors[check] <= SHOWN_ERRORS) $error("%s: %s at %0.3f ns", check, message, $realtime / 1ns);
  endfunction

  // Pointers of each side, binary and Gray
  logic core_pointers_clear;
  logic ring_pointers_clear;

  assign core_pointers_clear = dut.command_read_pointer == '0 && dut.command_read_gray == '0 &&
                               dut.response_write_pointer == '0 && dut.response_write_gray == '0;
  assign ring_pointers_clear = dut.command_write_pointer == '0 && dut.command_write_gray == '0 &&
                               dut.response_read_pointer == '0 && dut.response_read_gray == '0;

  // Check the reset exchange. The specification has a side clear its own pointers only after the
  // peer has acknowledged that it has stopped, and either reset empty both FIFOs. An acknowledge
  // therefore tells the peer that the acknowledging side has stopped and emptied its own half, so
  // its pointers must be cleared at an edge before the one that raises the acknowledge. The
  // specification gives no lead, and one edge is the least that keeps the order, because the
  // acknowledge and the pointers cross on separate paths, each bounded to one core period.
  bit exchange_checks_on;
  int core_acknowledges;
  int ring_acknowledges;

  always @(posedge clk) begin
    if (exchange_checks_on && $rose(dut.core_acknowledge)) core_acknowledges++;
  end

  always @(posedge ring_clk) begin
    if (exchange_checks_on && $rose(dut.ring_acknowledge)) ring_acknowledges++;
  end

  assert property (@(posedge clk) disable iff (!exchange_checks_on)
                   $rose(dut.core_acknowledge) |-> $past(core_pointers_clear))
    else fail("ACKNOWLEDGE BEFORE CLEAR", "the core acknowledged before an edge had cleared its pointers");

  assert property (@(posedge ring_clk) disable iff (!exchange_checks_on)
                   $rose(dut.ring_acknowledge) |-> $past(ring_pointers_clear))
    else fail("ACKNOWLEDGE BEFORE CLEAR", "the ring side acknowledged before an edge had cleared its pointers");

  // Keep a side stopped and cleared while it acknowledges a request that it still sees. The
  // acknowledge itself may fall an edge after the request, once the side runs again.
  assert property (@(posedge clk) disable iff (!exchange_checks_on)
                   dut.core_acknowledge && dut.ring_request_seen |-> core_pointers_clear && !dut.core_active)
    else fail("ACKNOWLEDGE NOT STOPPED", "the core runs or holds pointers while it acknowledges");

  assert property (@(posedge ring_clk) disable iff (!exchange_checks_on)
                   dut.ring_acknowledge && dut.core_request_seen |-> ring_pointers_clear && !dut.ring_active)
    else fail("ACKNOWLEDGE NOT STOPPED", "the ring side runs or holds pointers while it acknowledges");

  // A side clears pointers only while its peer is stopped, and in its own reset only once the peer
  // has acknowledged
  assert property (@(posedge clk) disable iff (!exchange_checks_on)
                   dut.core_clear && !core_pointers_clear |-> !dut.ring_active)
    else fail("CLEAR WHILE PEER RUNS", "the core cleared its pointers while the ring side ran");

  assert property (@(posedge ring_clk) disable iff (!exchange_checks_on)
                   dut.ring_clear && !ring_pointers_clear |-> !dut.core_active)
    else fail("CLEAR WHILE PEER RUNS", "the ring side cleared its pointers while the core ran");

  assert property (@(posedge clk) disable iff (!exchange_checks_on)
                   dut.core_clear && !core_pointers_clear && !dut.ring_request_seen |-> dut.ring_acknowledge)
    else fail("CLEAR BEFORE ACKNOWLEDGE", "the core cleared its pointers before the ring side acknowledged");

  assert property (@(posedge ring_clk) disable iff (!exchange_checks_on)
                   dut.ring_clear && !ring_pointers_clear && !dut.core_request_seen |-> dut.core_acknowledge)
    else fail("CLEAR BEFORE ACKNOWLEDGE", "the ring side cleared its pointers before the core acknowledged");

  // Traffic on the ring side: commands to send, commands and responses expected
  typedef struct packed {
    logic        write;
    logic [11:0] address;
    logic [31:0] data;
  } command_t;

  command_t    commands_to_send [$];
  command_t    commands_expected [$];
  logic [31:0] responses_expected [$];
  bit          ring_popping;
  bit          command_stalled;
  bit          response_stalled;
  int          command_count;
  int          command_occupancy;
  int          response_occupancy;
  int          commands_checked;
  int          responses_checked;
  int          full_checks;

  assign ring_response_pop = ring_popping;

  always @(posedge ring_clk) begin
    // The command FIFO is full at exactly its depth while the core reads nothing
    if (command_stalled) begin
      full_checks++;
      if (ring_command_full !== (command_occupancy >= DEPTH))
        fail("COMMAND FULL", $sformatf("ring_command_full %b with %0d entries", ring_command_full,
                                       command_occupancy));
    end

    // Take the command that the FIFO accepted
    if (ring_command_push && !ring_command_full) begin
      commands_expected.push_back(commands_to_send.pop_front());
      command_occupancy++;
    end

    // Compare each response with the oldest one accepted
    if (ring_response_valid && ring_response_pop) begin
      if (responses_expected.size() == 0) begin
        fail("RESPONSE UNEXPECTED", $sformatf("response %h with none owed", ring_response_data));
      end else begin
        logic [31:0] expected;
        expected = responses_expected.pop_front();
        responses_checked++;
        response_occupancy--;
        if (ring_response_data !== expected)
          fail("RESPONSE DATA", $sformatf("response %h, expected %h", ring_response_data, expected));
      end
    end

    ring_command_push <= commands_to_send.size() > 0;
    if (commands_to_send.size() > 0) begin
      {ring_command_write, ring_command_address, ring_command_data} <= commands_to_send[0];
    end
  end

  // Traffic on the core side: a register file that answers each read after READ_DELAY cycles
  typedef struct {
    logic [31:0] data;
    int          due;
  } response_t;

  response_t responses_due [$];
  bit        core_popping;
  bit        responses_checked_on;
  int        core_cycle;
  int        response_serial;

  assign command_pop = core_popping;

  always @(posedge clk) begin
    core_cycle++;

    // Compare each command with the oldest one accepted, and answer reads
    if (command_valid && command_pop) begin
      command_occupancy--;
      if (commands_expected.size() == 0) begin
        fail("COMMAND UNEXPECTED", $sformatf("command %0b %h %h with none sent", command_write, command_address,
                                             command_data));
      end else begin
        command_t expected;
        expected = commands_expected.pop_front();
        commands_checked++;
        if ({command_write, command_address, command_data} !== expected)
          fail("COMMAND DATA", $sformatf("command %0b %h %h, expected %0b %h %h", command_write, command_address,
                                         command_data, expected.write, expected.address, expected.data));
        if (!command_write) begin
          response_serial++;
          responses_due.push_back('{data: {4'hc, 8'(response_serial), 8'h00, command_address},
                                    due: core_cycle + READ_DELAY});
        end
      end
    end

    // The response FIFO is full at exactly its depth while the ring side reads nothing
    if (response_stalled) begin
      full_checks++;
      if (dut.response_full !== (response_occupancy >= DEPTH))
        fail("RESPONSE FULL", $sformatf("response_full %b with %0d entries", dut.response_full,
                                        response_occupancy));
    end

    // A push is taken while the core runs and the FIFO, as the core sees it, has room
    if (responses_checked_on && response_push) begin
      bit room;
      room = dut.core_active && response_occupancy < DEPTH;
      if (dut.response_accept !== room)
        fail(room ? "RESPONSE LOST" : "RESPONSE ACCEPTED WHILE FULL",
             $sformatf("response %h %s with %0d entries", response_data,
                       dut.response_accept ? "accepted" : "dropped", response_occupancy));
      if (room) begin
        responses_expected.push_back(response_data);
        response_occupancy++;
      end
    end

    if (responses_due.size() > 0 && responses_due[0].due <= core_cycle) begin
      response_push <= 1'b1;
      response_data <= responses_due.pop_front().data;
    end else begin
      response_push <= 1'b0;
    end
  end

  // Sequences
  task automatic send_commands(int count, bit reads_only);
    repeat (count) begin
      command_t command;
      command_count++;
      command.write = reads_only ? 1'b0 : 1'($urandom_range(1));
      command.address = 12'($urandom);
      command.data = {8'(command_count), 24'($urandom)};
      commands_to_send.push_back(command);
    end
  endtask

  task automatic wait_drained;
    int waited = 0;
    while (commands_to_send.size() > 0 || commands_expected.size() > 0 || responses_due.size() > 0 ||
           responses_expected.size() > 0 || response_push) begin
      @(posedge ring_clk);
      if (++waited > DRAIN_CYCLES) $fatal(1, "ring_cdc: traffic not drained after %0d ring cycles", waited);
    end
    repeat (4) @(posedge ring_clk);
  endtask

  task automatic wait_ready;
    int waited = 0;
    while (ring_core_in_reset !== 1'b0 || dut.core_active !== 1'b1) begin
      @(posedge ring_clk);
      if (++waited > READY_CYCLES) $fatal(1, "ring_cdc: the reset exchange did not end in %0d ring cycles", waited);
    end
    $display("ring_cdc: both sides running %0d ring cycles after the resets ended", waited);
  endtask

  task automatic traffic(int count);
    send_commands(count, 1'b0);
    wait_drained();
  endtask

  // Apply one or both resets for their minimum lengths, the ring reset ring_lag cycles later
  task automatic reset_sides(bit core, bit ring, int ring_lag);
    commands_to_send.delete();
    commands_expected.delete();
    responses_expected.delete();
    responses_due.delete();
    command_occupancy = 0;
    response_occupancy = 0;
    responses_checked_on = 1'b0;
    @(posedge ring_clk);
    fork
      if (core) begin
        rst_n <= 1'b0;
        repeat (CORE_RESET_CYCLES) @(posedge ring_clk);
        rst_n <= 1'b1;
      end
      if (ring) begin
        repeat (ring_lag) @(posedge ring_clk);
        ring_rst_n <= 1'b0;
        repeat (RING_RESET_CYCLES) @(posedge ring_clk);
        ring_rst_n <= 1'b1;
      end
    join
    wait_ready();
    responses_checked_on = 1'b1;
    core_popping = 1'b1;
    ring_popping = 1'b1;
  endtask

  // Fill the command FIFO with the core's reads stopped, then let them drain
  task automatic fill_commands(int count);
    core_popping = 1'b0;
    repeat (5) @(posedge ring_clk);
    command_stalled = 1'b1;
    send_commands(count, 1'b0);
    repeat (count + 8) @(posedge ring_clk);
    command_stalled = 1'b0;
    core_popping = 1'b1;
    wait_drained();
  endtask

  // Fill the response FIFO with the ring side's pops stopped, then let them drain
  task automatic fill_responses(int count);
    ring_popping = 1'b0;
    repeat (5) @(posedge ring_clk);
    @(posedge clk);
    response_stalled = 1'b1;
    repeat (count) begin
      response_serial++;
      responses_due.push_back('{data: {4'h5, 8'(response_serial), 20'h0}, due: core_cycle});
    end
    repeat (count + 20) @(posedge clk);
    response_stalled = 1'b0;
    ring_popping = 1'b1;
    wait_drained();
  endtask

  initial begin
    void'($urandom(1));
    $display("ring_cdc: both resets from power-up");
    fork
      #(CORE_RESET_CYCLES * RING_PERIOD) rst_n = 1'b1;
      #(RING_RESET_CYCLES * RING_PERIOD) ring_rst_n = 1'b1;
    join
    wait_ready();
    exchange_checks_on = 1'b1;
    responses_checked_on = 1'b1;
    core_popping = 1'b1;
    ring_popping = 1'b1;

    $display("ring_cdc: 20 commands, reads answered");
    traffic(20);

    $display("ring_cdc: 12 commands against a stopped core");
    fill_commands(12);

    $display("ring_cdc: 12 responses against a stopped ring side");
    fill_responses(12);
    traffic(6);

    $display("ring_cdc: ring reset after traffic");
    reset_sides(1'b0, 1'b1, 0);
    traffic(10);

    $display("ring_cdc: core reset after traffic");
    reset_sides(1'b1, 1'b0, 0);
    traffic(10);

    $display("ring_cdc: overlapping resets, the ring reset 3 cycles later");
    reset_sides(1'b1, 1'b1, 3);
    traffic(10);

    $display("ring_cdc: ring reset with 3 commands and 2 responses left in the FIFOs");
    core_popping = 1'b0;
    ring_popping = 1'b0;
    send_commands(3, 1'b0);
    repeat (5) @(posedge ring_clk);
    repeat (2) begin
      response_serial++;
      responses_due.push_back('{data: {4'h5, 8'(response_serial), 20'h0}, due: core_cycle});
    end
    repeat (3) @(posedge ring_clk);
    reset_sides(1'b0, 1'b1, 0);
    repeat (10) @(posedge ring_clk);
    if (command_valid || ring_response_valid) fail("FIFO NOT EMPTIED", "an entry outlived the ring reset");
    traffic(10);

    $display("ring_cdc: core reset with 3 commands left in the FIFO");
    core_popping = 1'b0;
    send_commands(3, 1'b0);
    repeat (5) @(posedge ring_clk);
    reset_sides(1'b1, 1'b0, 0);
    repeat (10) @(posedge ring_clk);
    if (command_valid || ring_response_valid) fail("FIFO NOT EMPTIED", "an entry outlived the core reset");
    traffic(10);

    $display("ring_cdc: %0d commands and %0d responses checked, %0d full checks, %0d core and %0d ring acknowledges",
             commands_checked, responses_checked, full_checks, core_acknowledges, ring_acknowledges);
    foreach (errors[check]) $display("ring_cdc: %s failed %0d times", check, errors[check]);
    if (error_total == 0 && commands_checked > 80 && responses_checked > 30 && core_acknowledges >= 3 &&
        ring_acknowledges >= 3 && full_checks > 0) begin
      $display("UNIT PASS");
      $finish;
    end else begin
      $display("UNIT FAIL");
      $fatal(1, "ring_cdc: %0d errors", error_total);
    end
  end

  initial begin
    #(TIMEOUT);
    $display("UNIT FAIL");
    $fatal(1, "ring_cdc: watchdog at %0.0f ns", TIMEOUT / 1ns);
  end

endmodule
