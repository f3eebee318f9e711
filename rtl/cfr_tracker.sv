// Weight tracker
module cfr_tracker (
  input  logic        clk,
  input  logic        rst,
  input  logic        rst_gate,
  input  logic        scan_en,

  input  logic        pass_done,
  input  logic [1:0]  pass_unit,
  input  logic [2:0]  pass_carrier,
  input  logic [23:0] pass_sig [4],
  input  logic [23:0] pass_err [4],
  input  logic        window_done,
  input  logic [1:0]  window_unit,

  input  logic [7:0]  carrier_enable,
  input  logic [15:0] budget_sq [2][8],
  input  logic [15:0] weight_floor,
  input  logic [15:0] weight_step,
  input  logic [15:0] weight_ceil [8],
  input  logic [15:0] weight_init [8],
  input  logic [6:0]  windows,
  input  logic        commit,

  output logic [15:0] weight [4][8],
  output logic [3:0]  frozen,
  output logic [3:0]  build_request
);

  // Pass update, counted from the pass_done cycle T: multiply in T to T + 4, add in T + 6 (carrier
  // c > 5 in T + c + 1), rotation done by T + 13
  localparam int SHIFT_FIRST = 2;
  localparam int SHIFT_LAST = 5;
  localparam int UPDATE_STEP = 6;
  localparam int ROTATE_LAST = 13;

  // Decision, counted from the cycle E that reaches the window count: classify and sum, take the
  // moved total, then move weight carrier by carrier, in force in E + 24
  localparam int SCAN_FIRST = 6;
  localparam int SCAN_LAST = 13;
  localparam int SUM_LAST = 14;
  localparam int TOTAL_STEP = 15;
  localparam int MOVE_FIRST = 16;
  localparam int MOVE_LAST = 23;

  // Sums are 48 bits: a decision clears them after at most 127 passes of magnitude under 2^40
  localparam int SUM_WIDTH = 48;
  localparam int ROW_WIDTH = 4 * SUM_WIDTH;

  // Latch the pass result
  logic               latch_clk;
  logic [1:0]         update_unit;
  logic [2:0]         update_carrier;
  logic [23:0]        update_sig [4];
  logic [23:0]        update_err [4];
  logic [15:0]        update_budget;

  cfr_clock_gate u_latch_gate (
    .clk         (clk),
    .enable      (rst_gate | pass_done),
    .test_enable (scan_en),
    .gated_clk   (latch_clk)
  );

  // Signs of the sums, and rows cleared since their last pass
  logic [7:0] stale [4];
  logic [7:0] over [4];

  // Select the unit's ring head with one copy of the select per antenna to limit the fan-out
  logic [3:0] head_select [4];
  logic [3:0] head_keep;
  logic [7:0] early_select [8];

  always_ff @(posedge latch_clk) begin
    update_unit <= pass_unit;
    update_carrier <= pass_carrier;
    update_sig <= pass_sig;
    update_err <= pass_err;
    update_budget <= budget_sq[pass_unit[1]][pass_carrier];
    for (int a = 0; a < 4; a++) begin
      head_select[a] <= 4'd1 << pass_unit;
      head_keep[a] <= ~stale[pass_unit][pass_carrier] & ~commit;
      for (int half = 0; half < 2; half++) begin
        for (int u = 0; u < 4; u++) begin
          early_select[2 * a + half][2 * u] <= (pass_unit == 2'(u)) & (pass_carrier == 3'd0);
          early_select[2 * a + half][2 * u + 1] <= (pass_unit == 2'(u)) & (pass_carrier != 3'd0);
        end
      end
    end
  end

  // Count the steps of a pass update
  logic [3:0] update_step;
  logic       update_active;
  logic       update_cancel;

  assign update_active = update_step != 4'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      update_step <= 4'd0;
      update_cancel <= 1'b0;
    end else begin
      if (pass_done) begin
        update_step <= 4'd1;
      end else if (update_step == 4'(ROTATE_LAST)) begin
        update_step <= 4'd0;
      end else if (update_active) begin
        update_step <= update_step + 4'd1;
      end
      // A pass in the commit cycle counts after the clear, a commit during its update drops it
      if (pass_done) begin
        update_cancel <= 1'b0;
      end else if (commit) begin
        update_cancel <= 1'b1;
      end
    end
  end

  // Clock gate of the multiplier and the decision datapaths
  logic       gated_clk;
  logic [3:0] engine_active;
  logic [3:0] engine_start;
  logic [3:0] engine_write;
  logic [15:0] engine_weight [4];

  cfr_clock_gate u_gate (
    .clk         (clk),
    .enable      (rst_gate | pass_done | update_active | (|engine_active) | (|engine_start)),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Multiply B2 by E_sig of one antenna a cycle, by bytes
  logic [23:0] multiply_sig;
  logic [23:0] multiply_part [3];
  logic [39:0] product [4];

  always_ff @(posedge gated_clk) begin
    multiply_sig <= pass_done ? pass_sig[0] : update_sig[2'(update_step)];
    for (int part = 0; part < 3; part++) begin
      multiply_part[part] <= update_budget * multiply_sig[8 * part +: 8];
    end
  end

  // Shift the products four times, so that antenna a sits in product[a] until the next pass
  logic product_clk;

  cfr_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (rst_gate | (update_step >= 4'(SHIFT_FIRST) && update_step <= 4'(SHIFT_LAST))),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  always_ff @(posedge product_clk) begin
    product[3] <= {multiply_part[2], 16'd0} + {8'd0, multiply_part[1], 8'd0} + {16'd0, multiply_part[0]};
    for (int a = 0; a < 3; a++) begin
      product[a] <= product[a + 1];
    end
  end

  // Sum rings, one row per carrier, rotated a full turn for each access
  logic                 ring_clk [4];
  logic [3:0]           ring_rotate;
  logic [ROW_WIDTH-1:0] ring [4][8];
  logic [ROW_WIDTH-1:0] ring_tail [4];
  logic [ROW_WIDTH-1:0] update_head;
  logic [ROW_WIDTH-1:0] update_row;
  logic [4:0]           rotate_position;
  logic [3:0]           update_target;

  // Row c reaches the head at the update step when the turn starts c cycles before it. Carriers 6
  // and 7 update later, so that every turn starts after the latch.
  assign update_target = (update_carrier > 3'(UPDATE_STEP - 1)) ? 4'(update_carrier) + 4'd1 : 4'(UPDATE_STEP);
  assign rotate_position = 5'(update_step) + {2'b00, update_carrier};

  for (genvar u = 0; u < 4; u++) begin : gen_ring
    logic rotate_pass;

    assign rotate_pass = update_active
                       & (update_unit == 2'(u))
                       & (rotate_position >= {1'b0, update_target})
                       & (rotate_position <= {1'b0, update_target} + 5'd7);

    cfr_clock_gate u_ring_gate (
      .clk         (clk),
      .enable      (rst_gate | ring_rotate[u]),
      .test_enable (scan_en),
      .gated_clk   (ring_clk[u])
    );

    logic [ROW_WIDTH-1:0] rows [8];

    // Odd positions hold inverted bits, so that each flop's inverted output drives the next one
    always_ff @(posedge ring_clk[u]) begin
      for (int row = 0; row < 7; row++) begin
        rows[row] <= ~rows[row + 1];
      end
      rows[7] <= ~ring_tail[u];
    end

    for (genvar row = 0; row < 8; row++) begin : gen_row
      assign ring[u][row] = (row % 2 == 1) ? ~rows[row] : rows[row];
    end

    assign ring_rotate[u] = rotate_pass | engine_write[u];
  end

  // Add E_err * 2^16 - B2 * E_sig to the four sums of the row at the head
  logic [3:0]                  sum_positive;
  logic [ROW_WIDTH-1:0]        early_head;
  logic signed [SUM_WIDTH-1:0] sum_base [4];
  logic signed [SUM_WIDTH-1:0] sum_new [4];
  logic                        base_now;

  always_comb begin
    for (int a = 0; a < 4; a++) begin
      update_head[SUM_WIDTH * a +: SUM_WIDTH] = '0;
      for (int u = 0; u < 4; u++) begin
        update_head[SUM_WIDTH * a +: SUM_WIDTH] = update_head[SUM_WIDTH * a +: SUM_WIDTH]
                                                 | (head_select[a][u] ? ring[u][0][SUM_WIDTH * a +: SUM_WIDTH] : '0);
      end
    end
  end

  // Take the row and add the error a cycle before the update. Row c has then turned c - 1
  // times, so it sits at ring position 1, and row 0 has not moved from the head. One select
  // flop per half sum, unit and position keeps each select's fan-out at 24 bits.
  assign base_now = update_step == update_target - 4'd1;

  localparam int HALF_WIDTH = SUM_WIDTH / 2;

  always_comb begin
    for (int slice = 0; slice < 8; slice++) begin
      early_head[HALF_WIDTH * slice +: HALF_WIDTH] = '0;
      for (int u = 0; u < 4; u++) begin
        for (int position = 0; position < 2; position++) begin
          early_head[HALF_WIDTH * slice +: HALF_WIDTH] = early_head[HALF_WIDTH * slice +: HALF_WIDTH]
                                                        | (early_select[slice][2 * u + position] ? ring[u][position][HALF_WIDTH * slice +: HALF_WIDTH] : '0);
        end
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (base_now) begin
      for (int a = 0; a < 4; a++) begin
        sum_base[a] <= (head_keep[a] ? $signed(early_head[SUM_WIDTH * a +: SUM_WIDTH]) : '0)
                     + $signed({8'd0, update_err[a], 16'd0});
      end
    end
  end

  always_comb begin
    for (int a = 0; a < 4; a++) begin
      sum_new[a] = sum_base[a] - $signed({8'd0, product[a]});
      sum_positive[a] = ~sum_new[a][SUM_WIDTH - 1] & (|sum_new[a]);
      update_row[SUM_WIDTH * a +: SUM_WIDTH] = sum_new[a];
    end
  end

  // The update follows the early read by one cycle. Each antenna has its own copy of the flag,
  // which selects 48 bits of the tail that all rings share.
  logic                 update_now;
  logic [3:0]           tail_update;
  logic [ROW_WIDTH-1:0] shared_tail;

  always_ff @(posedge clk) begin
    if (rst) begin
      update_now <= 1'b0;
      tail_update <= 4'd0;
    end else begin
      update_now <= base_now;
      tail_update <= {4{base_now}};
    end
  end

  always_comb begin
    for (int a = 0; a < 4; a++) begin
      shared_tail[SUM_WIDTH * a +: SUM_WIDTH] = tail_update[a] ? update_row[SUM_WIDTH * a +: SUM_WIDTH]
                                                               : update_head[SUM_WIDTH * a +: SUM_WIDTH];
    end
  end

  // Decision engines, one per unit, so that units deciding together each meet E + 24
  logic [15:0] decided_weight [4][8];
  logic [3:0]  engine_apply;
  logic [3:0]  engine_clear;
  logic [3:0]  engine_changed;
  logic [3:0]  engine_frozen;
  logic [6:0]  window_count [4];
  logic [6:0]  window_limit;

  assign window_limit = (windows == 7'd0) ? 7'd1 : windows;

  for (genvar u = 0; u < 4; u++) begin : gen_engine
    logic [4:0]         step;
    logic [4:0]         step_next;
    logic               aborted;
    logic [2:0]         carrier;
    logic [7:0]         carrier_select;
    logic [2:0]         carrier_next;
    logic [15:0]        carrier_ceil;
    logic               scan;
    logic               sum;
    logic               total;
    logic               move;
    logic [7:0]         over_set;
    logic [7:0]         under_set;
    logic               class_over;
    logic               class_under;
    logic [15:0]        unit_weight;
    logic signed [16:0] ceil_room;
    logic signed [16:0] floor_room;
    logic signed [17:0] ceil_excess;
    logic signed [17:0] floor_excess;
    logic [15:0]        amount_up;
    logic [15:0]        amount_down;
    logic [15:0]        amount_up_held;
    logic [15:0]        amount_down_held;
    logic [15:0]        weight_held;
    logic               over_held;
    logic               under_held;
    logic [18:0]        room;
    logic [18:0]        moved;
    logic               use_room;
    logic [19:0]        total_sum;
    logic [19:0]        room_left;
    logic [19:0]        moved_left;
    logic [19:0]        limit_left;
    logic               limit_short;
    logic [15:0]        shift;
    logic               changed;

    assign engine_start[u] = window_done & (window_unit == 2'(u)) & ~engine_active[u]
                           & (commit ? (window_limit == 7'd1) : (window_count[u] + 7'd1 >= window_limit));

    // Take the settings once in cycle E, so that a register write during the decision cannot give
    // the scan one value and the moves another
    logic        settings_clk;
    logic [7:0]  decision_enable;
    logic [15:0] decision_step;
    logic [15:0] decision_floor;
    logic [15:0] decision_ceil [8];

    cfr_clock_gate u_settings_gate (
      .clk         (clk),
      .enable      (rst_gate | engine_start[u]),
      .test_enable (scan_en),
      .gated_clk   (settings_clk)
    );

    always_ff @(posedge settings_clk) begin
      decision_enable <= carrier_enable;
      decision_step <= weight_step;
      decision_floor <= weight_floor;
      decision_ceil <= weight_ceil;
    end

    // Step through the decision, with the carrier of each step in a register: step - 6 in the
    // scan and step - 15 after it
    always_comb begin
      step_next = step;
      if (engine_start[u]) begin
        step_next = 5'd1;
      end else if (engine_active[u]) begin
        step_next = step + 5'd1;
      end
    end

    assign carrier_next = (step_next >= 5'(SCAN_FIRST) && step_next <= 5'(SCAN_LAST))
                        ? 3'(step_next - 5'(SCAN_FIRST)) : 3'(step_next - 5'(TOTAL_STEP));

    // Keep the carrier one-hot as well, so that the weight and ceiling selects need no decoder
    always_ff @(posedge clk) begin
      if (rst) begin
        carrier <= 3'd1;
        carrier_select <= 8'd2;
      end else begin
        carrier <= carrier_next;
        carrier_select <= 8'd1 << carrier_next;
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        engine_active[u] <= 1'b0;
        step <= 5'd0;
        aborted <= 1'b0;
      end else begin
        if (engine_start[u]) begin
          engine_active[u] <= 1'b1;
          step <= 5'd1;
          aborted <= 1'b0;
        end else if (engine_active[u]) begin
          step <= step + 5'd1;
          if (step == 5'(MOVE_LAST)) begin
            engine_active[u] <= 1'b0;
          end
          if (commit) begin
            aborted <= 1'b1;
          end
        end
      end
    end

    assign scan = engine_active[u] & (step >= 5'(SCAN_FIRST)) & (step <= 5'(SCAN_LAST));
    assign sum = engine_active[u] & (step > 5'(SCAN_FIRST)) & (step <= 5'(SUM_LAST));
    assign total = engine_active[u] & (step == 5'(TOTAL_STEP));
    assign move = engine_active[u] & (step >= 5'(MOVE_FIRST)) & (step <= 5'(MOVE_LAST));

    // Classify each enabled carrier in the first scan, from the sums' signs
    assign class_over = scan ? |(carrier_select & decision_enable & over[u]) : |(carrier_select & over_set);
    assign class_under = scan ? |(carrier_select & decision_enable & ~over[u]) : |(carrier_select & under_set);

    always_ff @(posedge gated_clk) begin
      if (scan) begin
        over_set[carrier] <= class_over;
        under_set[carrier] <= class_under;
      end
    end

    // Amount of a carrier, min(STEP, max(C - w, 0)) under budget and min(STEP, max(w - FLOOR, 0))
    // over it, once for the sums and again for the moves. Both are kept, so that the class only
    // selects where they are used.
    always_comb begin
      unit_weight = 16'd0;
      carrier_ceil = 16'd0;
      for (int c = 0; c < 8; c++) begin
        unit_weight = unit_weight | (carrier_select[c] ? weight[u][c] : 16'd0);
        carrier_ceil = carrier_ceil | (carrier_select[c] ? decision_ceil[c] : 16'd0);
      end
    end

    assign ceil_room = $signed({1'b0, carrier_ceil}) - $signed({1'b0, unit_weight});
    assign floor_room = $signed({1'b0, unit_weight}) - $signed({1'b0, decision_floor});
    // Compare the room with STEP by a second sum beside it, not after it
    assign ceil_excess = $signed({2'b00, carrier_ceil}) - $signed({2'b00, unit_weight}) - $signed({2'b00, decision_step});
    assign floor_excess = $signed({2'b00, unit_weight}) - $signed({2'b00, decision_floor}) - $signed({2'b00, decision_step});
    assign amount_up = ceil_room[16] ? 16'd0 : (ceil_excess[17] ? ceil_room[15:0] : decision_step);
    assign amount_down = floor_room[16] ? 16'd0 : (floor_excess[17] ? floor_room[15:0] : decision_step);

    always_ff @(posedge gated_clk) begin
      amount_up_held <= amount_up;
      amount_down_held <= amount_down;
      weight_held <= unit_weight;
      over_held <= class_over;
      under_held <= class_under;
    end

    // Sum the room and the amounts over budget, compare the two totals, and then take each move
    // from the room (over budget) or from the moved total (under budget). A move takes
    // min(amount, limit) from its limit, so one subtraction gives both the shift and what is left.
    assign room_left = {1'b0, room} - {4'd0, amount_down_held};
    assign moved_left = {1'b0, moved} - {4'd0, amount_up_held};
    assign limit_left = over_held ? room_left : moved_left;
    assign limit_short = limit_left[19];
    assign shift = over_held ? (room_left[19] ? room[15:0] : amount_down_held)
                 : under_held ? (moved_left[19] ? moved[15:0] : amount_up_held)
                 : 16'd0;
    assign use_room = (sum & under_held) | (move & over_held);

    always_comb begin
      if (total) begin
        total_sum = {1'b0, moved} - {1'b0, room};
      end else if (sum) begin
        total_sum = use_room ? {1'b0, room} + {4'd0, amount_up_held} : {1'b0, moved} + {4'd0, amount_down_held};
      end else begin
        total_sum = limit_short ? 20'd0 : limit_left;
      end
    end

    always_ff @(posedge gated_clk) begin
      if (step == 5'(SCAN_FIRST)) begin
        room <= 19'd0;
        moved <= 19'd0;
      end else if (total) begin
        moved <= total_sum[19] ? moved : room;
      end else if ((sum | move) && (over_held | under_held)) begin
        if (use_room) begin
          room <= total_sum[18:0];
        end else begin
          moved <= total_sum[18:0];
        end
      end
    end

    // Form the new weight from each shift candidate, and choose once the limit is known
    logic [15:0] weight_less_room;
    logic [15:0] weight_less_amount;
    logic [15:0] weight_more_moved;
    logic [15:0] weight_more_amount;

    assign weight_less_room = weight_held - room[15:0];
    assign weight_less_amount = weight_held - amount_down_held;
    assign weight_more_moved = weight_held + moved[15:0];
    assign weight_more_amount = weight_held + amount_up_held;

    always_comb begin
      if (over_held) begin
        engine_weight[u] = room_left[19] ? weight_less_room : weight_less_amount;
      end else if (under_held) begin
        engine_weight[u] = moved_left[19] ? weight_more_moved : weight_more_amount;
      end else begin
        engine_weight[u] = weight_held;
      end
    end

    always_ff @(posedge gated_clk) begin
      if (total) begin
        changed <= 1'b0;
      end else if (move) begin
        changed <= changed | (shift != 16'd0);
      end
    end

    // Write the new weights into the ring, whose sums the decision has cleared
    assign engine_write[u] = move;
    assign engine_clear[u] = engine_active[u] & (step == 5'(SCAN_LAST));
    assign engine_apply[u] = engine_active[u] & (step == 5'(MOVE_LAST)) & ~aborted & ~commit;
    assign engine_changed[u] = changed | (shift != 16'd0);
    assign engine_frozen[u] = ~|under_set;

    // After seven steps of the final turn, row c < 7 sits at ring position c + 1
    always_comb begin
      for (int c = 0; c < 7; c++) begin
        decided_weight[u][c] = ring[u][c + 1][15:0];
      end
      decided_weight[u][7] = engine_weight[u];
    end

    always_comb begin
      ring_tail[u] = shared_tail;
      if (engine_write[u]) begin
        ring_tail[u][15:0] = engine_weight[u];
      end
    end
  end

  // Signs of the sums and the stale marks of cleared rows
  always_ff @(posedge clk) begin
    for (int u = 0; u < 4; u++) begin
      if (rst || commit) begin
        stale[u] <= 8'hff;
        over[u] <= 8'h00;
      end else if (engine_clear[u]) begin
        stale[u] <= 8'hff;
        over[u] <= 8'h00;
      end else if (update_now && !update_cancel && update_unit == 2'(u)) begin
        stale[u][update_carrier] <= 1'b0;
        over[u][update_carrier] <= |sum_positive;
      end
    end
  end

  // Count windows per unit. A window released in the commit cycle counts after the clear.
  logic [6:0] count_next [4];
  logic [6:0] count_first;

  assign count_first = (window_limit == 7'd1) ? 7'd0 : 7'd1;

  always_comb begin
    for (int u = 0; u < 4; u++) begin
      count_next[u] = (window_count[u] + 7'd1 >= window_limit) ? 7'd0 : window_count[u] + 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    for (int u = 0; u < 4; u++) begin
      if (rst) begin
        window_count[u] <= 7'd0;
      end else if (window_done && window_unit == 2'(u)) begin
        window_count[u] <= commit ? count_first : count_next[u];
      end else if (commit) begin
        window_count[u] <= 7'd0;
      end
    end
  end

  // Weights in force, build requests and frozen units
  for (genvar u = 0; u < 4; u++) begin : gen_weight
    logic weight_clk;

    cfr_clock_gate u_weight_gate (
      .clk         (clk),
      .enable      (rst_gate | commit | engine_apply[u]),
      .test_enable (scan_en),
      .gated_clk   (weight_clk)
    );

    logic [15:0] unit_weight [8];

    always_ff @(posedge weight_clk) begin
      for (int c = 0; c < 8; c++) begin
        if (rst) begin
          unit_weight[c] <= 16'd0;
        end else if (commit) begin
          unit_weight[c] <= weight_init[c];
        end else begin
          unit_weight[c] <= decided_weight[u][c];
        end
      end
    end

    assign weight[u] = unit_weight;
  end

  always_ff @(posedge clk) begin
    for (int u = 0; u < 4; u++) begin
      if (rst) begin
        build_request[u] <= 1'b0;
        frozen[u] <= 1'b0;
      end else begin
        build_request[u] <= engine_apply[u] & engine_changed[u];
        if (commit) begin
          frozen[u] <= 1'b0;
        end else if (engine_apply[u] && engine_frozen[u]) begin
          frozen[u] <= 1'b1;
        end
      end
    end
  end

endmodule
