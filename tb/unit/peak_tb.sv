// Peak detector unit testbench
module peak_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam realtime CLK_PERIOD = 0.678168ns;
  localparam int LATENCY = 20;
  localparam int ANTENNAS = 4;
  localparam int LIMIT = 1000;
  localparam int NOISE = 400;
  localparam int RANDOM_CYCLES = 40000;
  localparam int MAX_CYCLES = 60000;
  localparam int SHOWN_ERRORS = 4;

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic        in_valid = 1'b0;
  logic [31:0] in_data = '0;
  logic [1:0]  in_antenna = '0;
  logic [15:0] threshold [ANTENNAS] = '{default: 16'hffff};
  logic [2:0]  peak_window = 3'd1;
  logic        peak;
  logic [31:0] peak_error;
  logic [1:0]  peak_antenna;

  cfr_peak dut (
    .clk          (clk),
    .rst          (rst),
    .in_valid     (in_valid),
    .in_data      (in_data),
    .in_antenna   (in_antenna),
    .threshold    (threshold),
    .peak_window  (peak_window),
    .peak         (peak),
    .peak_error   (peak_error),
    .peak_antenna (peak_antenna)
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

  // Inputs of every cycle, as the reference reads them
  typedef struct {
    bit          valid;
    logic [31:0] word;
    logic [1:0]  antenna;
    logic [15:0] limit;
    int          window;
  } sample_t;

  sample_t samples [MAX_CYCLES];
  int      last_reset [MAX_CYCLES];

  function automatic logic [31:0] word_of(int i, int q);
    return {16'(q), 16'(i)};
  endfunction

  function automatic longint power_of(logic [31:0] word);
    longint i;
    longint q;
    i = $signed(word[15:0]);
    q = $signed(word[31:16]);
    return i * i + q * q;
  endfunction

  function automatic int window_of(logic [2:0] value);
    if (value <= 3'd1) return 1;
    if (value >= 3'd4) return 4;
    return int'(value);
  endfunction

  // Power of sample m as sample n sees it. Invalid samples and those that a reset has cleared
  // since count as zero.
  function automatic longint earlier_power(int m, int n);
    if (m < 0 || !samples[m].valid || last_reset[n - 1] >= m) return 0;
    return power_of(samples[m].word);
  endfunction

  function automatic longint later_power(int m);
    return samples[m].valid ? power_of(samples[m].word) : 0;
  endfunction

  // Decide sample n as the specification's section Peak detection defines a peak. A reset in
  // any cycle from the sample's own to the one before its decision clears it.
  function automatic bit is_peak(int n, output string reason);
    longint power;
    longint limit;
    reason = "";
    if (last_reset[n + LATENCY - 1] >= n) begin
      reason = "cleared by a reset";
      return 1'b0;
    end
    if (!samples[n].valid) begin
      reason = "invalid";
      return 1'b0;
    end
    power = power_of(samples[n].word);
    limit = longint'(samples[n].limit) * longint'(samples[n].limit);
    if (power <= limit) begin
      reason = "not above T*T";
      return 1'b0;
    end
    for (int j = 1; j <= samples[n].window; j++) begin
      if (power < earlier_power(n - 4 * j, n)) begin
        reason = $sformatf("below the sample %0d before", j);
        return 1'b0;
      end
      if (power <= later_power(n + 4 * j)) begin
        reason = $sformatf("not above the sample %0d after", j);
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic longint isqrt(longint value);
    longint root;
    longint trial;
    root = 0;
    for (int position = 20; position >= 0; position--) begin
      trial = root | (longint'(1) << position);
      if (trial * trial <= value) root = trial;
    end
    return root;
  endfunction

  // Form the clipping error by the five steps of the specification's section Clipping error
  function automatic logic [31:0] error_of(logic [31:0] word, logic [15:0] limit);
    longint i;
    longint q;
    longint power;
    longint m;
    longint y0;
    longint th;
    longint mh;
    longint u;
    longint v;
    longint y1;
    longint r;
    longint gain;
    longint error_i;
    longint error_q;
    int     zeros;
    int     k;

    i = $signed(word[15:0]);
    q = $signed(word[31:16]);
    power = i * i + q * q;

    zeros = 0;
    while (zeros < 32 && power[31 - zeros] == 1'b0) zeros++;
    k = (zeros & ~1) / 2;
    m = (power << (2 * k)) & 64'hffff_ffff;

    y0 = isqrt((longint'(1) << 35) / (2 * (m >> 26) + 1));

    th = (y0 * y0) >> 12;
    mh = m >> 14;
    u = (mh * th) >> 18;
    v = 3 * 65536 - u;
    y1 = (y0 * v) >> 17;

    r = (longint'(limit) * y1) >> (15 - k);
    if (r > 32768) r = 32768;
    gain = 32768 - r;

    error_i = (i * gain) >>> 15;
    error_q = (q * gain) >>> 15;
    return {error_q[15:0], error_i[15:0]};
  endfunction

  // Counts of checks and of the cases the stimulus reached
  int peaks_expected;
  int peaks_seen;
  int resets;
  int ties_kept;
  int ties_dropped;
  int invalid_larger;
  int reset_larger;

  function automatic void note_cases(int n, bit expected, string reason);
    longint power;
    power = power_of(samples[n].word);
    if (expected) begin
      for (int j = 1; j <= samples[n].window; j++) begin
        if (power == earlier_power(n - 4 * j, n) && power != 0) ties_kept++;
        if (n - 4 * j >= 0 && samples[n - 4 * j].valid && last_reset[n - 1] >= n - 4 * j &&
            power_of(samples[n - 4 * j].word) > power) reset_larger++;
        if ((n - 4 * j >= 0 && !samples[n - 4 * j].valid && power_of(samples[n - 4 * j].word) > power) ||
            (!samples[n + 4 * j].valid && power_of(samples[n + 4 * j].word) > power)) invalid_larger++;
      end
    end else begin
      for (int j = 1; j <= samples[n].window; j++) begin
        if (reason == $sformatf("not above the sample %0d after", j) && later_power(n + 4 * j) == power)
          ties_dropped++;
      end
    end
  endfunction

  // Record each cycle's inputs, and check the output of the sample LATENCY cycles older
  always @(posedge clk) begin
    int    n;
    int    first_reset;
    bit    expected;
    string reason;

    cycle++;
    if (cycle >= MAX_CYCLES) $fatal(1, "peak: more than %0d cycles", MAX_CYCLES);
    samples[cycle] = '{valid: in_valid, word: in_data, antenna: in_antenna, limit: threshold[in_antenna],
                       window: window_of(peak_window)};
    last_reset[cycle] = rst ? cycle : cycle > 0 ? last_reset[cycle - 1] : -1;

    n = cycle - LATENCY;
    if (n >= 0) begin
      expected = is_peak(n, reason);
      note_cases(n, expected, reason);
      if (peak === 1'b1) peaks_seen++;

      if (expected) begin
        peaks_expected++;
        if (peak !== 1'b1) begin
          fail("PEAK MISSED", $sformatf("sample %0d of antenna %0d, %h with P %0d, T %0d, W %0d, not reported",
                                        n, samples[n].antenna, samples[n].word, power_of(samples[n].word),
                                        samples[n].limit, samples[n].window));
        end else begin
          if (peak_antenna !== samples[n].antenna)
            fail("PEAK ANTENNA", $sformatf("sample %0d: antenna %0d, expected %0d", n, peak_antenna,
                                           samples[n].antenna));
          if (peak_error !== error_of(samples[n].word, samples[n].limit))
            fail("PEAK ERROR", $sformatf("sample %0d, %h with T %0d: error %h, expected %h", n, samples[n].word,
                                         samples[n].limit, peak_error,
                                         error_of(samples[n].word, samples[n].limit)));
        end
      end else if (peak !== 1'b0) begin
        if (reason == "cleared by a reset") begin
          first_reset = n;
          while (last_reset[first_reset] != first_reset) first_reset++;
          fail("PEAK THROUGH RESET", $sformatf("peak %b for sample %0d, which the reset from cycle %0d cleared",
                                               peak, n, first_reset));
        end else begin
          fail("PEAK UNEXPECTED", $sformatf("peak %b for sample %0d of antenna %0d, %h, which is %s",
                                            peak, n, samples[n].antenna, samples[n].word, reason));
        end
      end
    end
  end

  // Drive every input on the falling edge. The antenna slot restarts at 0 after each reset.
  int          slot;
  logic [15:0] limits [ANTENNAS];
  int          window_setting;
  bit          reset_setting;
  int          window_values [6] = '{0, 2, 3, 4, 5, 7};

  task automatic step(bit valid, logic [31:0] word);
    @(negedge clk);
    rst <= reset_setting;
    in_valid <= valid;
    in_data <= word;
    in_antenna <= 2'(slot);
    threshold <= limits;
    peak_window <= 3'(window_setting);
    slot = (slot + 1) % ANTENNAS;
  endtask

  function automatic logic [31:0] noise();
    return word_of($urandom_range(2 * NOISE) - NOISE, $urandom_range(2 * NOISE) - NOISE);
  endfunction

  // Hold the reset for some cycles, with large words at the input, valid or not
  task automatic reset_cycles(int count);
    reset_setting = 1'b1;
    repeat (count) step($urandom_range(1), {$urandom} | 32'h4000_4000);
    reset_setting = 1'b0;
    slot = 0;
    resets++;
  endtask

  // Put a word into the next slot of one antenna, with noise in the slots before it
  task automatic put(int antenna, bit valid, logic [31:0] word);
    while (slot != antenna) step(1'b1, noise());
    step(valid, word);
  endtask

  task automatic put_sequence(int antenna, int magnitudes [$]);
    foreach (magnitudes[index]) put(antenna, 1'b1, word_of(magnitudes[index], 0));
  endtask

  task automatic settle;
    repeat (LATENCY + 8) step(1'b1, noise());
  endtask

  // Random words: mostly noise and mid-range, some from a set of equal powers, some at full scale
  function automatic logic [31:0] random_word();
    int choice;
    int amplitude;
    choice = $urandom_range(99);
    if (choice < 50) begin
      amplitude = 1 << $urandom_range(11, 4);
      return word_of($urandom_range(2 * amplitude) - amplitude, $urandom_range(2 * amplitude) - amplitude);
    end
    if (choice < 80) begin
      amplitude = (1 << $urandom_range(15, 11)) - 1;
      return word_of($urandom_range(2 * amplitude) - amplitude, $urandom_range(2 * amplitude) - amplitude);
    end
    if (choice < 93) begin
      case ($urandom_range(4))
        0: return word_of(1500, 0);
        1: return word_of(0, -1500);
        2: return word_of(-1200, 900);
        3: return word_of(900, 1200);
        default: return word_of(-900, -1200);
      endcase
    end
    case ($urandom_range(3))
      0: return word_of(-32768, -32768);
      1: return word_of(32767, 32767);
      2: return word_of(-32768, $urandom_range(65535) - 32768);
      default: return word_of($urandom_range(65535) - 32768, 32767);
    endcase
  endfunction

  function automatic logic [15:0] random_limit();
    case ($urandom_range(15))
      0: return 16'd0;
      1: return 16'hffff;
      default: return 16'($urandom_range(12000, 200));
    endcase
  endfunction

  initial begin
    void'($urandom(1));
    foreach (limits[antenna]) limits[antenna] = 16'(LIMIT);
    window_setting = 1;

    $display("peak: reset, then one peak on each antenna and the threshold edge, W = 1");
    reset_cycles(4);
    for (int antenna = 0; antenna < ANTENNAS; antenna++) begin
      put(antenna, 1'b1, word_of(0, 0));
      put(antenna, 1'b1, word_of(2000 + antenna, -300));
      put(antenna, 1'b1, word_of(0, 0));
    end
    put(0, 1'b1, word_of(LIMIT, 0));
    put(1, 1'b1, word_of(LIMIT, 1));
    put(2, 1'b1, word_of(-LIMIT, -1));
    put(3, 1'b1, word_of(0, -LIMIT));
    settle();

    $display("peak: equal neighbours, at least the earlier sample and above the later one");
    put_sequence(2, '{0, 1500, 1500, 0});
    put_sequence(3, '{0, 1500, 1500, 1500, 0});
    put_sequence(1, '{0, 1800, 1500, 1800, 0});
    settle();

    $display("peak: windows 2 to 4, and the register values 0 and 5 to 7");
    foreach (window_values[index]) begin
      window_setting = window_values[index];
      put_sequence(index % ANTENNAS, '{0, 3000, 0, 2900, 0, 0, 2950, 0, 0, 0, 0, 3100, 0, 0, 0, 0, 0});
      put_sequence(index % ANTENNAS, '{2800, 0, 0, 0, 0, 2700, 0, 0, 0, 0, 0});
      settle();
    end

    $display("peak: threshold and window taken in the sample's own cycle");
    window_setting = 1;
    put(1, 1'b1, word_of(0, 0));
    limits[1] = 16'd5000;
    put(1, 1'b1, word_of(3000, 0));
    limits[1] = 16'(LIMIT);
    put(1, 1'b1, word_of(0, 0));
    limits[2] = 16'hffff;
    put(2, 1'b1, word_of(0, 0));
    limits[2] = 16'd2000;
    put(2, 1'b1, word_of(3000, 0));
    limits[2] = 16'hffff;
    put(2, 1'b1, word_of(0, 0));
    limits[2] = 16'(LIMIT);
    window_setting = 4;
    put_sequence(3, '{0, 3000, 0, 0});
    window_setting = 1;
    put(3, 1'b1, word_of(2500, 0));
    window_setting = 4;
    put_sequence(3, '{0, 0, 0, 0, 0});
    settle();

    $display("peak: invalid samples with larger words around a peak");
    for (int window = 1; window <= 4; window++) begin
      window_setting = window;
      put(0, 1'b0, word_of(30000, -30000));
      repeat (window - 1) put(0, 1'b1, word_of(0, 0));
      put(0, 1'b1, word_of(2000, 100));
      repeat (window - 1) put(0, 1'b1, word_of(0, 0));
      put(0, 1'b0, word_of(-32768, 32767));
      put(0, 1'b1, word_of(0, 0));
      settle();
    end

    $display("peak: a reset at each cycle of a peak's decision, W = 1 and 4, then 16 invalid cycles");
    for (int delay = 1; delay <= LATENCY + 4; delay++) begin
      for (int window = 1; window <= 4; window += 3) begin
        window_setting = window;
        put_sequence(delay % ANTENNAS, '{0, 0, 0, 0, 0});
        put(delay % ANTENNAS, 1'b1, word_of(2500, -2500));
        repeat (delay - 1) step(1'b1, noise());
        reset_cycles(1 + delay % 5);
        repeat (16) step(1'b0, {$urandom} | 32'h4000_4000);
        settle();
      end
    end

    $display("peak: samples from before a reset count as zero for those after it");
    for (int window = 1; window <= 4; window++) begin
      window_setting = window;
      repeat (16) step(1'b1, word_of(-32000, 32000));
      reset_cycles(2 + window);
      for (int antenna = 0; antenna < ANTENNAS; antenna++) put(antenna, 1'b1, word_of(1100 + 10 * antenna, 0));
      settle();
    end

    $display("peak: full-scale words with thresholds 0, 1 and 0xffff");
    window_setting = 1;
    limits = '{16'd0, 16'd1, 16'hffff, 16'd46340};
    for (int antenna = 0; antenna < ANTENNAS; antenna++) begin
      put(antenna, 1'b1, word_of(0, 0));
      put(antenna, 1'b1, word_of(-32768, -32768));
      put(antenna, 1'b1, word_of(0, 0));
      put(antenna, 1'b1, word_of(32767, 0));
      put(antenna, 1'b1, word_of(0, 0));
      put(antenna, 1'b1, word_of(-1, 0));
      put(antenna, 1'b1, word_of(0, 0));
      put(antenna, 1'b1, word_of(23170, -23170));
      put(antenna, 1'b1, word_of(0, 0));
    end
    settle();

    $display("peak: %0d random cycles with random thresholds, windows, invalid samples and resets", RANDOM_CYCLES);
    foreach (limits[antenna]) limits[antenna] = random_limit();
    for (int count = 0; count < RANDOM_CYCLES; count++) begin
      if ($urandom_range(63) == 0) limits[$urandom_range(ANTENNAS - 1)] = random_limit();
      if ($urandom_range(31) == 0) window_setting = $urandom_range(7);
      if ($urandom_range(1999) == 0) begin
        reset_cycles($urandom_range(100, 1));
        repeat ($urandom_range(1) * 16) step(1'b0, random_word());
      end
      step($urandom_range(7) != 0, random_word());
    end
    settle();

    $display("peak: %0d cycles checked, %0d peaks with their errors and antennas, %0d resets",
             cycle - LATENCY + 1, peaks_expected, resets);
    $display("peak: ties kept %0d, ties dropped %0d, larger invalid words %0d, larger words before a reset %0d",
             ties_kept, ties_dropped, invalid_larger, reset_larger);
    foreach (errors[check]) $display("peak: %s failed %0d times", check, errors[check]);
    if (error_total == 0 && peaks_expected >= 1000 && peaks_seen == peaks_expected && ties_kept > 0 &&
        ties_dropped > 0 && invalid_larger > 0 && reset_larger > 0 && resets >= 60) begin
      $display("UNIT PASS");
      $finish;
    end else begin
      $display("UNIT FAIL");
      $fatal(1, "peak: %0d errors", error_total);
    end
  end

endmodule
