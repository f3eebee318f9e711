// Weight tracker unit testbench
module tracker_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam realtime CLK_PERIOD = 0.678168ns;
  localparam int CARRIERS = 8;
  localparam int UNITS = 4;
  // A pass update holds the sum rings for 14 cycles, so passes are kept 24 cycles apart
  localparam int PASS_SPACING = 24;
  localparam int FIRST_OFFSET = -2;
  localparam int LAST_OFFSET = 25;
  localparam int IN_FORCE = 24;
  localparam int RESET_CYCLES = 8;
  localparam int CASES = 5;
  localparam int SHOWN_ERRORS = 4;

  // Runs of one decision: the register written at the offset, and each value held throughout
  localparam int WRITTEN = 0;
  localparam int OLD = 1;
  localparam int NEW = 2;
  localparam int RUNS = 3;

  typedef enum int {STEP, FLOOR, CEIL, ENABLE} field_t;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        rst_gate;
  logic        rst;
  logic        pass_done = 1'b0;
  logic [1:0]  pass_unit = '0;
  logic [2:0]  pass_carrier = '0;
  logic [23:0] pass_sig [4] = '{default: '0};
  logic [23:0] pass_err [4] = '{default: '0};
  logic        window_done = 1'b0;
  logic [1:0]  window_unit = '0;
  logic [15:0] budget_sq [2][CARRIERS];
  logic [15:0] weight_init [CARRIERS] = '{default: 16'h2000};
  logic [6:0]  windows = 7'd1;
  logic        commit = 1'b0;

  logic [7:0]  carrier_enable [RUNS];
  logic [15:0] weight_floor [RUNS];
  logic [15:0] weight_step [RUNS];
  logic [15:0] weight_ceil [RUNS][CARRIERS];
  logic [15:0] weight [RUNS][UNITS][CARRIERS];
  logic [3:0]  frozen [RUNS];
  logic [3:0]  build_request [RUNS];

  cfr_reset_sync u_reset (
    .clk        (clk),
    .reset_n    (rst_n),
    .reset_gate (rst_gate),
    .reset      (rst)
  );

  for (genvar run = 0; run < RUNS; run++) begin : gen_run
    cfr_tracker dut (
      .clk            (clk),
      .rst            (rst),
      .rst_gate       (rst_gate),
      .scan_en        (1'b0),
      .pass_done      (pass_done),
      .pass_unit      (pass_unit),
      .pass_carrier   (pass_carrier),
      .pass_sig       (pass_sig),
      .pass_err       (pass_err),
      .window_done    (window_done),
      .window_unit    (window_unit),
      .carrier_enable (carrier_enable[run]),
      .budget_sq      (budget_sq),
      .weight_floor   (weight_floor[run]),
      .weight_step    (weight_step[run]),
      .weight_ceil    (weight_ceil[run]),
      .weight_init    (weight_init),
      .windows        (windows),
      .commit         (commit),
      .weight         (weight[run]),
      .frozen         (frozen[run]),
      .build_request  (build_request[run])
    );
  end

  always #(CLK_PERIOD / 2) clk = ~clk;

  // Error counts by check
  int errors [string];
  int error_total;

  function automatic void fail(string check, string message);
    if (!errors.exists(check)) errors[check] = 0;
    errors[check]++;
    error_total++;
    if (errors[check] <= SHOWN_ERRORS) $error("%s: %s", check, message);
  endfunction

  // One register written from its old to its new value, the settings around it and the two
  // outcomes of the unit, worked by hand from the rule of the specification's section Tracker
  typedef struct {
    string       name;
    field_t      field;
    int          index;
    logic [15:0] old_value;
    logic [15:0] new_value;
    logic [15:0] step;
    logic [15:0] floor;
    logic [7:0]  enable;
    logic [15:0] ceil [CARRIERS];
    logic [15:0] init [CARRIERS];
    logic [7:0]  over;
    logic [15:0] old_result [CARRIERS];
    bit          old_frozen;
    logic [15:0] new_result [CARRIERS];
    bit          new_frozen;
  } write_case_t;

  write_case_t cases [CASES];

  task automatic define_cases();
    cases[0] = '{name: "WEIGHT_CEIL[3]", field: CEIL, index: 3, old_value: 16'hffff, new_value: 16'h1800,
                 step: 16'h0100, floor: 16'h0400, enable: 8'h0f,
                 ceil: '{16'hffff, 16'h1800, 16'h1800, 16'hffff, 16'hffff, 16'hffff, 16'hffff, 16'hffff},
                 init: '{16'h9a00, 16'h1d00, 16'h1900, 16'h1800, 16'h2000, 16'h2000, 16'h2000, 16'h2000},
                 over: 8'h01,
                 old_result: '{16'h9900, 16'h1d00, 16'h1900, 16'h1900, 16'h2000, 16'h2000, 16'h2000, 16'h2000},
                 old_frozen: 1'b0,
                 new_result: '{16'h9a00, 16'h1d00, 16'h1900, 16'h1800, 16'h2000, 16'h2000, 16'h2000, 16'h2000},
                 new_frozen: 1'b0};
    cases[1] = '{name: "WEIGHT_STEP", field: STEP, index: 0, old_value: 16'h1000, new_value: 16'h0100,
                 step: 16'h1000, floor: 16'h0400, enable: 8'h0f,
                 ceil: '{default: 16'hffff},
                 init: '{16'h8e00, 16'h2a00, 16'h1800, 16'h1800, 16'h2000, 16'h2000, 16'h2000, 16'h2000},
                 over: 8'h01,
                 old_result: '{16'h7e00, 16'h3a00, 16'h1800, 16'h1800, 16'h2000, 16'h2000, 16'h2000, 16'h2000},
                 old_frozen: 1'b0,
                 new_result: '{16'h8d00, 16'h2b00, 16'h1800, 16'h1800, 16'h2000, 16'h2000, 16'h2000, 16'h2000},
                 new_frozen: 1'b0};
    cases[2] = '{name: "WEIGHT_FLOOR", field: FLOOR, index: 0, old_value: 16'h0400, new_value: 16'h9800,
                 step: 16'h0400, floor: 16'h0400, enable: 8'h0f,
                 ceil: '{default: 16'hffff},
                 init: '{16'h9a00, 16'h1d00, 16'h1900, 16'h1800, 16'h2000, 16'h2000, 16'h2000, 16'h2000},
                 over: 8'h05,
                 old_result: '{16'h9600, 16'h2100, 16'h1500, 16'h1c00, 16'h2000, 16'h2000, 16'h2000, 16'h2000},
                 old_frozen: 1'b0,
                 new_result: '{16'h9800, 16'h1f00, 16'h1900, 16'h1800, 16'h2000, 16'h2000, 16'h2000, 16'h2000},
                 new_frozen: 1'b0};
    cases[3] = '{name: "CARRIER_ENABLE", field: ENABLE, index: 0, old_value: 16'h0081, new_value: 16'h0003,
                 step: 16'h0100, floor: 16'h0400, enable: 8'h81,
                 ceil: '{default: 16'hffff},
                 init: '{16'h9a00, 16'h2000, 16'h2000, 16'h2000, 16'h2000, 16'h2000, 16'h2000, 16'h2000},
                 over: 8'h11,
                 old_result: '{16'h9900, 16'h2000, 16'h2000, 16'h2000, 16'h2000, 16'h2000, 16'h2000, 16'h2100},
                 old_frozen: 1'b0,
                 new_result: '{16'h9900, 16'h2100, 16'h2000, 16'h2000, 16'h2000, 16'h2000, 16'h2000, 16'h2000},
                 new_frozen: 1'b0};
    // Disable the only carrier under budget, so that the new value freezes the unit
    cases[4] = '{name: "CARRIER_ENABLE", field: ENABLE, index: 0, old_value: 16'h0081, new_value: 16'h0001,
                 step: 16'h0100, floor: 16'h0400, enable: 8'h81,
                 ceil: '{default: 16'hffff},
                 init: '{16'h9a00, 16'h2000, 16'h2000, 16'h2000, 16'h2000, 16'h2000, 16'h2000, 16'h2000},
                 over: 8'h11,
                 old_result: '{16'h9900, 16'h2000, 16'h2000, 16'h2000, 16'h2000, 16'h2000, 16'h2000, 16'h2100},
                 old_frozen: 1'b0,
                 new_result: '{16'h9a00, 16'h2000, 16'h2000, 16'h2000, 16'h2000, 16'h2000, 16'h2000, 16'h2000},
                 new_frozen: 1'b1};
  endtask

  // Set the register under test of one run
  task automatic write_register(int run, write_case_t setting, logic [15:0] value);
    case (setting.field)
      STEP:   weight_step[run] = value;
      FLOOR:  weight_floor[run] = value;
      CEIL:   weight_ceil[run][setting.index] = value;
      ENABLE: carrier_enable[run] = value[7:0];
    endcase
  endtask

  task automatic load_registers(int run, write_case_t setting, logic [15:0] value);
    weight_step[run] = setting.step;
    weight_floor[run] = setting.floor;
    carrier_enable[run] = setting.enable;
    for (int c = 0; c < CARRIERS; c++) weight_ceil[run][c] = setting.ceil[c];
    write_register(run, setting, value);
  endtask

  // Send one pass result. A carrier is over budget when any antenna's E_err * 2^16 exceeds
  // BUDGET_SQ * E_sig, so an over-budget pass gets one antenna above that and the rest at or below.
  task automatic send_pass(int unit, int carrier, bit over);
    int      above;
    longint  budget;
    longint  limit;

    budget = budget_sq[unit / 2][carrier];
    above = over ? $urandom_range(3) : -1;

    @(negedge clk);
    pass_done = 1'b1;
    pass_unit = 2'(unit);
    pass_carrier = 3'(carrier);
    for (int a = 0; a < 4; a++) begin
      pass_sig[a] = 24'($urandom_range(24'hffffff, 1));
      limit = (budget * pass_sig[a]) >> 16;
      if (a == above) pass_err[a] = 24'($urandom_range(24'hffffff, limit + 1));
      else if ($urandom_range(3) == 0) pass_err[a] = 24'(limit);
      else pass_err[a] = 24'($urandom_range(limit));
    end

    @(negedge clk);
    pass_done = 1'b0;
    pass_sig = '{default: 'x};
    pass_err = '{default: 'x};
    repeat (PASS_SPACING - 2) @(negedge clk);
  endtask

  task automatic send_window(int unit);
    @(negedge clk);
    window_done = 1'b1;
    window_unit = 2'(unit);
    @(negedge clk);
    window_done = 1'b0;
  endtask

  // Outcome of each run: the weights in force in cycle E + 24, FROZEN and the build request
  logic [15:0] result [RUNS][UNITS][CARRIERS];
  logic [3:0]  result_frozen [RUNS];
  logic [3:0]  result_request [RUNS];

  function automatic bit outcome_matches(int run, int other);
    return result[run] === result[other] && result_frozen[run] === result_frozen[other] &&
           result_request[run] === result_request[other];
  endfunction

  function automatic bit weights_moved(int run, int unit, write_case_t setting);
    for (int c = 0; c < CARRIERS; c++) begin
      if (result[run][unit][c] !== setting.init[c]) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic string outcome_text(int run, int unit);
    string text;
    text = "";
    for (int c = 0; c < CARRIERS; c++) text = {text, $sformatf("%04h ", result[run][unit][c])};
    return {text, $sformatf("FROZEN %b", result_frozen[run][unit])};
  endfunction

  function automatic string offset_text(int offset);
    return offset < 0 ? $sformatf("E-%0d", -offset) : $sformatf("E+%0d", offset);
  endfunction

  int decisions;
  int old_taken;
  int new_taken;
  int last_new [CASES];
  int first_old [CASES];
  int misses [CASES];

  // Run one decision of a unit with the register written in cycle E + offset
  task automatic run_decision(int index, int unit, int offset);
    write_case_t setting;
    int          window_total;
    string       where;
    longint      sum_before;
    longint      sum_after;
    bit          is_old;
    bit          is_new;

    setting = cases[index];
    where = $sformatf("%s 0x%04h to 0x%04h, L%0d, write in %s", setting.name, setting.old_value,
                      setting.new_value, unit, offset_text(offset));

    // Load the settings, the register under test old in the written run
    load_registers(WRITTEN, setting, setting.old_value);
    load_registers(OLD, setting, setting.old_value);
    load_registers(NEW, setting, setting.new_value);
    for (int c = 0; c < CARRIERS; c++) weight_init[c] = setting.init[c];

    // Decide after three windows on L2, and after one on the others, L1 by WINDOWS = 0
    window_total = (unit == 2) ? 3 : 1;
    windows = (unit == 1) ? 7'd0 : 7'(window_total);

    // Commit, so that every run starts from WEIGHT_INIT with clear sums and counts
    @(negedge clk);
    commit = 1'b1;
    @(negedge clk);
    commit = 1'b0;
    repeat (3) @(negedge clk);

    // Spread the passes over the windows, the last window being the decision's
    for (int window = 0; window < window_total; window++) begin
      for (int c = window; c < CARRIERS; c += window_total) send_pass(unit, c, setting.over[c]);
      if (window < window_total - 1) send_window(unit);
    end

    // Step through the decision, reading the outputs of each cycle before driving its inputs
    for (int relative = FIRST_OFFSET; relative <= LAST_OFFSET + 1; relative++) begin
      @(negedge clk);
      if (relative == IN_FORCE - 1) begin
        for (int run = 0; run < RUNS; run++) begin
          for (int c = 0; c < CARRIERS; c++) begin
            if (weight[run][unit][c] !== setting.init[c])
              fail("EARLY WEIGHT", $sformatf("%s: run %0d carrier %0d is %04h in E+%0d", where, run, c,
                                             weight[run][unit][c], relative));
          end
        end
      end
      if (relative == IN_FORCE) begin
        for (int run = 0; run < RUNS; run++) begin
          result[run] = weight[run];
          result_frozen[run] = frozen[run];
          result_request[run] = build_request[run];
        end
      end
      window_done = relative == 0;
      window_unit = 2'(unit);
      if (relative == offset) write_register(WRITTEN, setting, setting.new_value);
    end
    window_done = 1'b0;
    decisions++;

    // Check the held runs against the outcomes worked by hand
    for (int u = 0; u < UNITS; u++) begin
      bit wrong;
      wrong = 1'b0;
      for (int c = 0; c < CARRIERS; c++) begin
        if (result[OLD][u][c] !== (u == unit ? setting.old_result[c] : setting.init[c]) ||
            result[NEW][u][c] !== (u == unit ? setting.new_result[c] : setting.init[c]))
          wrong = 1'b1;
      end
      if (wrong)
        fail("HELD VALUE", $sformatf("%s: L%0d old run %s, new run %s", where, u, outcome_text(OLD, u),
                                     outcome_text(NEW, u)));
    end
    if (result_frozen[OLD] !== 4'(setting.old_frozen) << unit || result_frozen[NEW] !== 4'(setting.new_frozen) << unit)
      fail("HELD FROZEN", $sformatf("%s: FROZEN %b with the old value, %b with the new", where,
                                    result_frozen[OLD], result_frozen[NEW]));
    for (int run = OLD; run <= NEW; run++) begin
      if (result_request[run] !== 4'(weights_moved(run, unit, setting)) << unit)
        fail("HELD REQUEST", $sformatf("%s: run %0d build request %b", where, run, result_request[run]));
    end

    // Check the written run: one of the two outcomes, and the sum kept
    is_old = outcome_matches(WRITTEN, OLD);
    is_new = outcome_matches(WRITTEN, NEW);
    sum_before = 0;
    sum_after = 0;
    for (int c = 0; c < CARRIERS; c++) begin
      sum_before += setting.init[c];
      sum_after += result[WRITTEN][unit][c];
    end
    if (sum_after != sum_before)
      fail({"SUM ", setting.name}, $sformatf("%s: sum of weights 0x%0h, was 0x%0h", where, sum_after, sum_before));
    if (!is_old && !is_new) begin
      misses[index]++;
      fail({"MISMATCH ", setting.name}, $sformatf("%s: weights %s, old value gives %s, new value gives %s", where,
                                 outcome_text(WRITTEN, unit), outcome_text(OLD, unit), outcome_text(NEW, unit)));
    end

    // A value that stands in cycle E decides, so a write up to E gives the new outcome and a later
    // one the old
    if (is_old) begin
      old_taken++;
      if (offset < first_old[index]) first_old[index] = offset;
    end else if (is_new) begin
      new_taken++;
      if (offset > last_new[index]) last_new[index] = offset;
    end
    if (offset <= 0 && !is_new) fail("WRITE BY E", $sformatf("%s: not the new outcome", where));
    if (offset > 0 && !is_old) fail("WRITE AFTER E", $sformatf("%s: not the old outcome", where));
  endtask

  initial begin
    define_cases();
    for (int stage = 0; stage < 2; stage++) begin
      for (int c = 0; c < CARRIERS; c++) budget_sq[stage][c] = 16'($urandom_range(16'hffff, 16'h0100));
    end
    for (int run = 0; run < RUNS; run++) load_registers(run, cases[0], cases[0].old_value);

    // Reset
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    repeat (RESET_CYCLES) @(negedge clk);

    foreach (cases[index]) begin
      last_new[index] = FIRST_OFFSET - 1;
      first_old[index] = LAST_OFFSET + 1;
      $display("tracker: %s written from 0x%04h to 0x%04h in each cycle from %s to %s of a decision",
               cases[index].name, cases[index].old_value, cases[index].new_value, offset_text(FIRST_OFFSET),
               offset_text(LAST_OFFSET));
      for (int unit = 0; unit < UNITS; unit++) begin
        for (int offset = FIRST_OFFSET; offset <= LAST_OFFSET; offset++) run_decision(index, unit, offset);
      end
      $display("tracker: %s on L0 to L3, new outcome up to %s, old from %s, %0d writes with neither",
               cases[index].name, offset_text(last_new[index]), offset_text(first_old[index]), misses[index]);
    end

    $display("tracker: %0d decisions checked, %0d gave the old outcome and %0d the new", decisions, old_taken,
             new_taken);
    foreach (errors[check]) $display("tracker: %s failed %0d times", check, errors[check]);
    if (error_total == 0 && decisions == CASES * UNITS * (LAST_OFFSET - FIRST_OFFSET + 1)) begin
      $display("UNIT PASS");
      $finish;
    end else begin
      $display("UNIT FAIL");
      $fatal(1, "tracker: %0d errors", error_total);
    end
  end

endmodule
