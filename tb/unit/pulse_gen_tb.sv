// Pulse generator unit testbench
module pulse_gen_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam realtime CLK_PERIOD = 0.678168ns;
  localparam int TAPS = 128;
  localparam int ANTENNAS = 4;
  localparam int PRODUCT_DELAY = 6;
  localparam int LAST_PRODUCT = PRODUCT_DELAY + 4 * (TAPS - 1);
  localparam int SLOT_FREE = 511;
  localparam int WRITE_DELAY = 8;
  localparam int RESET_CYCLES = 20;
  localparam int RANDOM_CYCLES = 30000;
  localparam int MAX_CYCLES = 60000;
  localparam int SHOWN_ERRORS = 4;

  logic               clk = 1'b0;
  logic               rst_n = 1'b0;
  logic               rst_gate;
  logic               rst;
  logic               start = 1'b0;
  logic [1:0]         start_antenna = '0;
  logic [31:0]        start_error = '0;
  logic               start_bank = 1'b0;
  logic [3:0]         slot_busy;
  logic               tap_write = 1'b0;
  logic [6:0]         tap_index = '0;
  logic [31:0]        tap_value = '0;
  logic               bank_select = 1'b0;
  logic signed [18:0] product_i;
  logic signed [18:0] product_q;

  cfr_reset_sync u_reset (
    .clk        (clk),
    .reset_n    (rst_n),
    .reset_gate (rst_gate),
    .reset      (rst)
  );

  cfr_pulse_gen dut (
    .clk           (clk),
    .rst           (rst),
    .rst_gate      (rst_gate),
    .scan_en       (1'b0),
    .start         (start),
    .start_antenna (start_antenna),
    .start_error   (start_error),
    .start_bank    (start_bank),
    .slot_busy     (slot_busy),
    .tap_write     (tap_write),
    .tap_index     (tap_index),
    .tap_value     (tap_value),
    .bank_select   (bank_select),
    .product_i     (product_i),
    .product_q     (product_q)
  );

  always #(CLK_PERIOD / 2) clk = ~clk;

  // Error counts by check
  int errors [string];
  int error_total;
  int cycle = -1;

  function automatic void fail(string check, string message);
    if (!errors.exists(check)) errors[check] = 0;
    errors[check]++;
    error_total++;
    if (errors[check] <= SHOWN_ERRORS) $error("%s: %s at cycle %0d", check, message, cycle);
  endfunction

  // Reference state: both banks' taps as written, the pulses started, and the resets seen
  typedef struct {
    int          first;
    logic [1:0]  antenna;
    logic [31:0] error;
    bit          bank;
  } pulse_t;

  logic [31:0] taps [2][TAPS];
  bit          written [2][TAPS];
  pulse_t      pulses [$];
  int          last_reset [MAX_CYCLES];
  bit          write_last;
  bit          checking;
  int          gate_reset_end;

  // A reset in any cycle from the pulse's start to cycle last stops it
  function automatic bit runs(pulse_t pulse, int last);
    return last < pulse.first || last_reset[last] < pulse.first;
  endfunction

  // Product of the specification's section Stage function for one tap
  function automatic logic [37:0] product_of(logic [31:0] error, logic [31:0] tap);
    longint error_i;
    longint error_q;
    longint tap_i;
    longint tap_q;
    longint product_i;
    longint product_q;
    error_i = $signed(error[15:0]);
    error_q = $signed(error[31:16]);
    tap_i = $signed(tap[15:0]);
    tap_q = $signed(tap[31:16]);
    product_i = (error_i * tap_i - error_q * tap_q) >>> 14;
    product_q = (error_i * tap_q + error_q * tap_i) >>> 14;
    return {product_q[18:0], product_i[18:0]};
  endfunction

  // Counts of checks and of the cases the stimulus reached
  int products_checked;
  int bank_products [2];
  int both_banks;
  int idle_checked;
  int reset_checked;
  int starts;
  int builds;
  int resets;

  // Check the ports and the clock gate in each cycle, then take this cycle's inputs
  always @(posedge clk) begin
    logic [37:0] expected;
    logic [3:0]  busy;
    int          found;
    int          tap;
    bit          in_flight;
    bit          work;
    bit          banks_running [2];

    cycle++;
    if (cycle >= MAX_CYCLES) $fatal(1, "pulse_gen: more than %0d cycles", MAX_CYCLES);
    last_reset[cycle] = rst ? cycle : cycle > 0 ? last_reset[cycle - 1] : -1;

    // Products, slots and work in flight of every running pulse. A pulse reads tap k in cycle
    // first + 1 + 4k, and its product leaves PRODUCT_DELAY cycles after the start for tap 0.
    expected = '0;
    found = 0;
    busy = '0;
    in_flight = 1'b0;
    banks_running = '{1'b0, 1'b0};
    foreach (pulses[index]) begin
      tap = (cycle - pulses[index].first - PRODUCT_DELAY) / 4;
      if (cycle >= pulses[index].first + PRODUCT_DELAY && (cycle - pulses[index].first - PRODUCT_DELAY) % 4 == 0 &&
          tap < TAPS && runs(pulses[index], cycle - 2)) begin
        expected = product_of(pulses[index].error, taps[pulses[index].bank][tap]);
        bank_products[pulses[index].bank]++;
        found++;
      end
      if (cycle >= pulses[index].first + 2 && cycle <= pulses[index].first + SLOT_FREE - 1 &&
          runs(pulses[index], cycle - 1))
        busy[pulses[index].antenna] = 1'b1;
      if (cycle > pulses[index].first && cycle <= pulses[index].first + LAST_PRODUCT &&
          runs(pulses[index], cycle - 1)) begin
        in_flight = 1'b1;
        banks_running[pulses[index].bank] = 1'b1;
      end
    end
    if (banks_running[0] && banks_running[1]) both_banks++;
    if (found > 1) fail("BENCH", $sformatf("%0d products due in one cycle", found));

    if (checking) begin
      if ({product_q, product_i} !== expected)
        fail("PRODUCT", $sformatf("product (%0d, %0d), expected (%0d, %0d)", product_i, product_q,
                                  $signed(expected[18:0]), $signed(expected[37:19])));
      if (found > 0) products_checked++;

      // A slot shows busy from the cycle after its first read until 512 cycles after the
      // pulse's allocation, which is one cycle before its start.
      if (slot_busy !== busy) fail("SLOT BUSY", $sformatf("slot_busy %b, expected %b", slot_busy, busy));

      // Check the clock gate. The specification stops the generator while its slots are free and
      // no write is pending, and the bench also keeps it running while a product is in flight, up
      // to the edge that returns the product port to zero. The enable takes the reset from
      // rst_gate alone, so the gate must close as rst_gate falls, although rst stays high for one
      // more cycle, because every register has been cleared by then.
      work = start || tap_write || (write_last && last_reset[cycle - 1] != cycle - 1) || in_flight;
      if (rst_gate) begin
        gate_reset_end = cycle + 1;
        reset_checked++;
        if (dut.gate_enable !== 1'b1) fail("GATE CLOSED IN RESET", "gate_enable low while rst_gate is high");
      end else if (work) begin
        if (dut.gate_enable !== 1'b1) fail("GATE CLOSED WHILE BUSY", "gate_enable low with work in flight");
      end else begin
        idle_checked++;
        if (dut.gate_enable !== 1'b0)
          fail("GATE OPEN WHILE IDLE", $sformatf("gate_enable %b with nothing in flight, rst_gate low since cycle %0d",
                                                 dut.gate_enable, gate_reset_end));
      end
    end

    // Take the writes and starts of this cycle
    if (tap_write && !rst) begin
      taps[~bank_select][tap_index] = tap_value;
      written[~bank_select][tap_index] = 1'b1;
    end
    write_last = tap_write;
    if (start && !rst) pulses.push_back('{first: cycle, antenna: start_antenna, error: start_error, bank: start_bank});
    while (pulses.size() > 0 && cycle > pulses[0].first + LAST_PRODUCT + 2) void'(pulses.pop_front());

    // Check from the cycle after the first reset, which has then cleared every register
    if (rst) checking = 1'b1;
  end

  // Drive every input on the falling edge. The allocator starts a pulse for the antenna whose
  // turn comes in the next cycle, and the turns run through the antennas one a cycle.
  int phase;
  int last_start [ANTENNAS];
  int last_write;

  task automatic step;
    @(negedge clk);
    start <= 1'b0;
    tap_write <= 1'b0;
    phase = (phase + 1) % ANTENNAS;
  endtask

  task automatic wait_cycles(int count);
    repeat (count) step();
  endtask

  task automatic core_reset;
    step();
    rst_n <= 1'b0;
    wait_cycles(RESET_CYCLES);
    rst_n <= 1'b1;
    bank_select <= 1'b0;
    wait_cycles(8);
    foreach (last_start[antenna]) last_start[antenna] = -SLOT_FREE - 1;
    resets++;
  endtask

  function automatic logic [31:0] random_word();
    case ($urandom_range(7))
      0: return 32'h8000_8000;
      1: return 32'h7fff_7fff;
      2: return {16'h8000, 16'($urandom)};
      3: return {16'($urandom), 16'h7fff};
      default: return $urandom;
    endcase
  endfunction

  // Start a pulse on the slot of the given antenna, as early as the allocator could: the slot
  // must be free and the last tap write two cycles old.
  task automatic start_pulse(int antenna, bit bank, logic [31:0] error);
    for (int tap = 0; tap < TAPS; tap++)
      if (!written[bank][tap]) $fatal(1, "pulse_gen: start on bank %0d before its taps were written", bank);
    step();
    while ((phase + 1) % ANTENNAS != antenna || cycle + 1 < last_start[antenna] + SLOT_FREE + 1 ||
           cycle + 1 < last_write + 2)
      step();
    start <= 1'b1;
    start_antenna <= 2'(antenna);
    start_error <= error;
    start_bank <= bank;
    last_start[antenna] = cycle + 1;
    starts++;
  endtask

  // Wait until no pulse has a read left, so that a build may write the generator
  task automatic drain;
    int last_read;
    step();
    last_read = 0;
    foreach (last_start[antenna]) if (last_start[antenna] + 1 + 4 * (TAPS - 1) > last_read)
      last_read = last_start[antenna] + 1 + 4 * (TAPS - 1);
    while (cycle + 1 < last_read + WRITE_DELAY) step();
  endtask

  // Write all taps of the shadow bank, the one not selected, every second to every `gap`th cycle,
  // and then flip the select
  task automatic build(logic [31:0] values [TAPS], int gap, bit flip);
    drain();
    for (int tap = 0; tap < TAPS; tap++) begin
      step();
      tap_write <= 1'b1;
      tap_index <= 7'(tap);
      tap_value <= values[tap];
      last_write = cycle + 1;
      repeat ($urandom_range(gap, 2) - 1) step();
    end
    step();
    if (flip) bank_select <= ~bank_select;
    builds++;
  endtask

  function automatic void random_pulse(output logic [31:0] values [TAPS]);
    foreach (values[tap]) values[tap] = random_word();
  endfunction

  logic [31:0] pulse_a [TAPS];
  logic [31:0] pulse_b [TAPS];
  logic [31:0] pulse_c [TAPS];

  initial begin
    void'($urandom(1));
    foreach (last_start[antenna]) last_start[antenna] = -SLOT_FREE - 1;
    last_write = -10;
    random_pulse(pulse_a);
    random_pulse(pulse_b);
    random_pulse(pulse_c);
    pulse_b[0] = 32'h8000_8000;
    pulse_b[64] = 32'h0000_4000;
    pulse_b[127] = 32'h7fff_8000;

    $display("pulse_gen: core reset, then idle");
    core_reset();
    wait_cycles(20);

    $display("pulse_gen: build 1 writes bank 1 while bank 0 is selected, and the select flips to 1");
    build(pulse_a, 2, 1'b1);
    wait_cycles(20);

    $display("pulse_gen: one pulse on antenna 2, then idle");
    start_pulse(2, 1'b1, 32'h1234_5678);
    wait_cycles(LAST_PRODUCT + 20);

    $display("pulse_gen: a pulse on every antenna, and each slot started again as soon as it is free");
    start_pulse(0, 1'b1, 32'h8000_8000);
    start_pulse(1, 1'b1, 32'h7fff_7fff);
    wait_cycles(37);
    start_pulse(2, 1'b1, 32'h8000_7fff);
    start_pulse(3, 1'b1, random_word());
    for (int antenna = 0; antenna < ANTENNAS; antenna++) start_pulse(antenna, 1'b1, random_word());

    $display("pulse_gen: build 2 writes bank 0, pulses on bank 1 before the flip and on bank 0 after it");
    build(pulse_b, 2, 1'b0);
    start_pulse(1, 1'b1, random_word());
    start_pulse(3, 1'b1, random_word());
    wait_cycles(100);
    bank_select <= 1'b0;
    start_pulse(0, 1'b0, random_word());
    start_pulse(2, 1'b0, random_word());
    start_pulse(3, 1'b0, 32'h8000_8000);
    wait_cycles(LAST_PRODUCT);

    $display("pulse_gen: build 3 writes bank 1 again, pulses on bank 0 before the flip and on bank 1 after it");
    build(pulse_c, 3, 1'b0);
    start_pulse(2, 1'b0, random_word());
    start_pulse(0, 1'b0, random_word());
    wait_cycles(200);
    bank_select <= 1'b1;
    start_pulse(1, 1'b1, random_word());
    start_pulse(3, 1'b1, random_word());
    wait_cycles(100);

    $display("pulse_gen: core reset with pulses on both banks, then a build and pulses again");
    core_reset();
    wait_cycles(20);
    random_pulse(pulse_a);
    build(pulse_a, 2, 1'b1);
    start_pulse(3, 1'b1, random_word());
    start_pulse(0, 1'b0, random_word());
    wait_cycles(LAST_PRODUCT + 20);

    $display("pulse_gen: %0d random cycles of starts, builds, bank flips and resets", RANDOM_CYCLES);
    begin
      int end_cycle;
      end_cycle = cycle + RANDOM_CYCLES;
      while (cycle < end_cycle) begin
        case ($urandom_range(199))
          0: begin
            random_pulse(pulse_a);
            build(pulse_a, 3, $urandom_range(1));
          end
          1: bank_select <= ~bank_select;
          2: begin
            if ($urandom_range(9) == 0) core_reset();
          end
          default: begin
            if ($urandom_range(15) == 0) start_pulse($urandom_range(ANTENNAS - 1), $urandom_range(1), random_word());
            else step();
          end
        endcase
      end
    end
    drain();
    wait_cycles(LAST_PRODUCT + 20);

    $display("pulse_gen: %0d products checked (bank 0 %0d, bank 1 %0d), %0d pulses, %0d builds, %0d resets",
             products_checked, bank_products[0], bank_products[1], starts, builds, resets);
    $display("pulse_gen: both banks read in %0d cycles, gate checked in %0d idle and %0d reset cycles",
             both_banks, idle_checked, reset_checked);
    foreach (errors[check]) $display("pulse_gen: %s failed %0d times", check, errors[check]);
    if (error_total == 0 && bank_products[0] > 10 * TAPS && bank_products[1] > 10 * TAPS && both_banks > 1000 &&
        idle_checked > 100 && reset_checked > 0 && resets >= 2 && builds >= 4) begin
      $display("UNIT PASS");
      $finish;
    end else begin
      $display("UNIT FAIL");
      $fatal(1, "pulse_gen: %0d errors", error_total);
    end
  end

endmodule
