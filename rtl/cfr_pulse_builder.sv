// Pulse builder
module cfr_pulse_builder
  import cfr_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  rst_gate,
  input  logic                  scan_en,

  input  logic [15:0]           weight [4][8],
  input  logic [7:0]            carrier_enable,
  input  logic [15:0]           gain_floor,
  input  logic [3:0]            build_request,
  input  logic                  commit,
  input  logic                  load,

  output logic                  load_open,
  output logic                  busy,
  output logic [3:0]            pending,
  output logic [3:0]            refused,
  output logic [3:0]            pulse_valid,
  output logic                  bank_select [4],

  output logic [GENERATORS-1:0] gen_drain [4],
  input  logic [GENERATORS-1:0] gen_idle [4],
  output logic [GENERATORS-1:0] tap_write [4],
  output logic [6:0]            tap_index,
  output logic [31:0]           tap_value,

  input  logic                  library_request,
  input  logic                  library_write,
  input  logic [9:0]            library_address,
  input  logic [31:0]           library_write_data,
  output logic                  library_ack,
  output logic [31:0]           library_read_data
);

  localparam int LAST_GENERATOR = GENERATORS - 1;

  // Steps of the preparation, counted from the accept cycle b
  localparam int CENTER_READ = 2;
  localparam int CENTER_SUM = 7;
  localparam int DIVIDE_FIRST = 8;
  localparam int DIVIDE_LAST = 32;
  localparam int FIRST_TAP_READ = 34;
  localparam int PREPARE_LAST = 47;

  // Steps of a generator write, counted from the cycle after its idle cycle
  localparam int STREAM_READ_LAST = 254;
  localparam int NEXT_TAP_READ_LAST = 256;
  localparam int WRITE_SET_FIRST = 7;
  localparam int WRITE_SET_LAST = 261;
  localparam int STREAM_LAST = 262;

  typedef enum logic [1:0] {
    IDLE,
    PREPARE,
    DRAIN,
    STREAM
  } build_state_t;

  typedef enum logic [1:0] {
    LIBRARY_IDLE,
    LIBRARY_WAIT,
    LIBRARY_DATA,
    LIBRARY_SKIP
  } library_state_t;

  build_state_t   state;
  library_state_t library_state;
  logic [8:0]     step;
  logic [2:0]     generator;
  logic [1:0]     unit;
  logic [1:0]     last_served;
  logic           load_wanted;
  logic           refuse;

  // Clock gate of the datapath and the library
  logic gated_clk;
  logic gate_enable;
  logic accept;

  assign gate_enable = rst_gate
                     | (state != IDLE)
                     | accept
                     | library_request
                     | (library_state != LIBRARY_IDLE);

  cfr_clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Choose the next pending unit after the one served last. A tracker request counts in its own
  // cycle, since the weights it asks for are already in force.
  logic [3:0] requested;
  logic [1:0] accept_unit;
  logic       accept_found;

  assign requested = pending | build_request;

  always_comb begin
    accept_unit = last_served;
    accept_found = 1'b0;
    for (int offset = 1; offset <= 4; offset++) begin
      if (!accept_found && requested[2'(last_served + 2'(offset))]) begin
        accept_unit = 2'(last_served + 2'(offset));
        accept_found = 1'b1;
      end
    end
  end

  assign accept = (state == IDLE) & ~load_open & ~load_wanted & ~load & accept_found;

  // A commit's builds count from the commit cycle, in which the builder cannot yet see the
  // initial weights. The builder takes them a cycle later and starts its count a step ahead.
  logic commit_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      commit_last <= 1'b0;
    end else begin
      commit_last <= commit & (state == IDLE);
    end
  end

  // Open a load once the builder is idle
  logic open_now;

  assign open_now = (load | load_wanted) & (state == IDLE) & ~load_open;

  always_ff @(posedge clk) begin
    if (rst) begin
      load_open <= 1'b0;
      load_wanted <= 1'b0;
    end else if (commit) begin
      load_open <= 1'b0;
      load_wanted <= 1'b0;
    end else begin
      load_open <= load_open | open_now;
      load_wanted <= (load_wanted | load) & ~open_now & ~load_open;
    end
  end

  // Merge the requests
  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= 4'd0;
      last_served <= 2'd3;
    end else begin
      pending <= (requested & ~(accept ? 4'(1) << accept_unit : 4'd0))
               | {4{commit}};
      if (accept) begin
        last_served <= accept_unit;
      end
    end
  end

  // Library reads of the builder
  logic       builder_read;
  logic       read_half;
  logic [6:0] read_tap;
  logic [8:0] step_next_tap;

  assign step_next_tap = step + 9'd1;

  always_comb begin
    builder_read = 1'b0;
    read_half = 1'b0;
    read_tap = 7'd0;
    case (state)
      PREPARE: begin
        if (step == 9'(CENTER_READ) || step == 9'(CENTER_READ + 1)) begin
          builder_read = 1'b1;
          read_half = step == 9'(CENTER_READ + 1);
          read_tap = 7'd64;
        end
        if (step == 9'(FIRST_TAP_READ) || step == 9'(FIRST_TAP_READ + 1)) begin
          builder_read = 1'b1;
          read_half = step == 9'(FIRST_TAP_READ + 1);
        end
      end
      STREAM: begin
        // Taps 1 to 127, then tap 0 of the next generator, which waits in tap_value
        builder_read = (step <= 9'(STREAM_READ_LAST))
                     | ((step <= 9'(NEXT_TAP_READ_LAST)) & (generator != 3'(LAST_GENERATOR)));
        read_half = ~step[0];
        read_tap = step_next_tap[7:1];
      end
      default: begin
      end
    endcase
  end

  // Sequence the build
  logic unit_idle;

  always_comb begin
    unit_idle = 1'b0;
    for (int g = 0; g < GENERATORS; g++) begin
      unit_idle = unit_idle | (gen_idle[unit][g] & (generator == 3'(g)));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      step <= 9'd0;
      generator <= 3'd0;
      unit <= 2'd0;
    end else begin
      case (state)
        IDLE: begin
          if (accept) begin
            state <= PREPARE;
            step <= commit_last ? 9'd2 : 9'd1;
            unit <= accept_unit;
          end
        end
        PREPARE: begin
          step <= step + 9'd1;
          if (step == 9'(PREPARE_LAST)) begin
            state <= refuse ? IDLE : DRAIN;
            generator <= 3'd0;
          end
        end
        DRAIN: begin
          if (unit_idle) begin
            state <= STREAM;
            step <= 9'd1;
          end
        end
        STREAM: begin
          step <= step + 9'd1;
          if (step == 9'(STREAM_LAST)) begin
            if (generator == 3'(LAST_GENERATOR)) begin
              state <= IDLE;
            end else begin
              state <= DRAIN;
              generator <= generator + 3'd1;
            end
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign busy = state != IDLE;

  // Swap the bank or drop the pulse at the end of a build
  logic finish;
  logic refuse_now;

  assign finish = (state == STREAM) & (step == 9'(STREAM_LAST)) & (generator == 3'(LAST_GENERATOR));
  assign refuse_now = (state == PREPARE) & (step == 9'(PREPARE_LAST)) & refuse;

  always_ff @(posedge clk) begin
    for (int u = 0; u < 4; u++) begin
      if (rst) begin
        bank_select[u] <= 1'b0;
        pulse_valid[u] <= 1'b0;
        refused[u] <= 1'b0;
      end else if (unit == 2'(u)) begin
        if (finish) begin
          bank_select[u] <= ~bank_select[u];
          pulse_valid[u] <= 1'b1;
          refused[u] <= 1'b0;
        end
        if (refuse_now) begin
          pulse_valid[u] <= 1'b0;
          refused[u] <= 1'b1;
        end
      end
    end
  end

  // Keep new peaks off the generator being emptied and written
  always_comb begin
    for (int u = 0; u < 4; u++) begin
      for (int g = 0; g < GENERATORS; g++) begin
        gen_drain[u][g] = ((state == DRAIN) | (state == STREAM)) & (unit == 2'(u)) & (generator == 3'(g));
      end
    end
  end

  // Write tap k in cycle 8 + 2k after the idle cycle
  logic write_next;

  assign write_next = (state == STREAM) & step[0]
                    & (step >= 9'(WRITE_SET_FIRST)) & (step <= 9'(WRITE_SET_LAST));

  always_ff @(posedge clk) begin
    for (int u = 0; u < 4; u++) begin
      for (int g = 0; g < GENERATORS; g++) begin
        if (rst) begin
          tap_write[u][g] <= 1'b0;
        end else begin
          tap_write[u][g] <= write_next & (unit == 2'(u)) & (generator == 3'(g));
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (write_next) begin
      tap_index <= 7'((step - 9'(WRITE_SET_FIRST)) >> 1);
    end
  end

  // Take the weights and enables of the accepted unit
  logic [15:0] unit_weight [8];
  logic [7:0]  unit_enable;
  logic [15:0] unit_floor;

  always_ff @(posedge gated_clk) begin
    if (accept) begin
      for (int c = 0; c < 8; c++) begin
        unit_weight[c] <= carrier_enable[c] ? weight[accept_unit][c] : 16'd0;
      end
      unit_enable <= carrier_enable;
      unit_floor <= gain_floor;
    end
  end

  // Track each tap's first read through the pipeline
  logic [8:1] tap_age;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      tap_age <= '0;
    end else begin
      tap_age <= {tap_age[7:1], builder_read & ~read_half};
    end
  end

  // Library SRAM
  logic         library_read;
  logic         library_write_now;
  logic [7:0]   library_word_address;
  logic [127:0] library_word;
  logic [127:0] library_merged;
  logic [1:0]   library_lane;

  assign library_lane = library_address[8:7];
  assign library_word_address = {library_address[9], library_address[6:0]};

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      library_merged[32 * lane +: 32] = (library_lane == 2'(lane)) ? library_write_data : library_word[32 * lane +: 32];
    end
  end

  cfr_sram_256x128 u_library (
    .clk        (gated_clk),
    .read       (builder_read | library_read),
    .write      (library_write_now),
    .address    (builder_read ? {read_half, read_tap} : library_word_address),
    .write_data (library_merged),
    .read_data  (library_word)
  );

  // Weighted sum, multiply each carrier by bytes of its tap. Select each lane's weight and enable
  // for the half a cycle ahead, so that the multipliers start from flops, with one enable flop
  // for each byte of the tap.
  logic [15:0]        multiplier [4];
  logic [3:0]         lane_enable [4];
  logic [31:0]        tap_word [4];
  logic [23:0]        product_i_low [4];
  logic [23:0]        product_q_low [4];
  logic signed [24:0] product_i_high [4];
  logic signed [24:0] product_q_high [4];

  always_ff @(posedge gated_clk) begin
    for (int j = 0; j < 4; j++) begin
      multiplier[j] <= tap_age[2] ? unit_weight[4 + j] : unit_weight[j];
      lane_enable[j] <= {4{tap_age[2] ? unit_enable[4 + j] : unit_enable[j]}};
    end
  end

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      for (int part = 0; part < 4; part++) begin
        tap_word[j][8 * part +: 8] = lane_enable[j][part] ? library_word[32 * j + 8 * part +: 8] : 8'd0;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int j = 0; j < 4; j++) begin
      product_i_low[j] <= multiplier[j] * tap_word[j][7:0];
      product_q_low[j] <= multiplier[j] * tap_word[j][23:16];
      product_i_high[j] <= $signed({1'b0, multiplier[j]}) * $signed(tap_word[j][15:8]);
      product_q_high[j] <= $signed({1'b0, multiplier[j]}) * $signed(tap_word[j][31:24]);
    end
  end

  // Weighted sum, add four carriers and then the second half
  logic signed [34:0] sum_i;
  logic signed [34:0] sum_q;
  logic signed [34:0] sum_i_next;
  logic signed [34:0] sum_q_next;

  always_comb begin
    sum_i_next = tap_age[4] ? sum_i : 35'sd0;
    sum_q_next = tap_age[4] ? sum_q : 35'sd0;
    for (int j = 0; j < 4; j++) begin
      sum_i_next = sum_i_next + (35'(product_i_high[j]) <<< 8) + 35'($signed({1'b0, product_i_low[j]}));
      sum_q_next = sum_q_next + (35'(product_q_high[j]) <<< 8) + 35'($signed({1'b0, product_q_low[j]}));
    end
  end

  always_ff @(posedge gated_clk) begin
    sum_i <= sum_i_next;
    sum_q <= sum_q_next;
  end

  // Center gain and reciprocal
  logic signed [18:0] center;
  logic [16:0]        center_floor;
  logic [17:0]        divisor;
  logic [18:0]        remainder;
  logic [24:0]        reciprocal;
  logic [19:0]        remainder_shifted;

  assign center = sum_i[34:16];
  assign center_floor = (unit_floor < 16'd64) ? 17'd64 : {1'b0, unit_floor};
  assign remainder_shifted = {remainder, 1'b0};

  always_ff @(posedge gated_clk) begin
    if (state == PREPARE && step == 9'(CENTER_SUM)) begin
      refuse <= center < $signed({2'b00, center_floor});
      divisor <= center[17:0];
      remainder <= 19'd32;
      reciprocal <= 25'd0;
    end
    // One quotient bit a cycle, 2^30 / c0 has 25 bits for c0 >= 64
    if (state == PREPARE && step >= 9'(DIVIDE_FIRST) && step <= 9'(DIVIDE_LAST)) begin
      if (remainder_shifted >= {2'b00, divisor}) begin
        remainder <= 19'(remainder_shifted - {2'b00, divisor});
        reciprocal <= {reciprocal[23:0], 1'b1};
      end else begin
        remainder <= remainder_shifted[18:0];
        reciprocal <= {reciprocal[23:0], 1'b0};
      end
    end
  end

  // Scale by the reciprocal, I then Q through one multiplier
  logic signed [18:0] scale_operand;
  logic signed [26:0] scale_part [4];
  logic signed [27:0] scale_result;
  logic signed [43:0] scale_sum;

  always_ff @(posedge gated_clk) begin
    scale_operand <= tap_age[4] ? sum_i_next[34:16] : sum_q[34:16];
  end

  always_ff @(posedge gated_clk) begin
    scale_part[0] <= scale_operand * $signed({1'b0, reciprocal[6:0]});
    scale_part[1] <= scale_operand * $signed({1'b0, reciprocal[12:7]});
    scale_part[2] <= scale_operand * $signed({1'b0, reciprocal[18:13]});
    scale_part[3] <= scale_operand * $signed({1'b0, reciprocal[24:19]});
  end

  assign scale_sum = 44'(scale_part[0])
                   + (44'(scale_part[1]) <<< 7)
                   + (44'(scale_part[2]) <<< 13)
                   + (44'(scale_part[3]) <<< 19);

  always_ff @(posedge gated_clk) begin
    scale_result <= scale_sum[43:16];
  end

  // Saturate into the tap register
  function automatic logic [15:0] saturate(input logic signed [27:0] value);
    if (value > 28'sd32767) begin
      saturate = 16'h7fff;
    end else if (value < -28'sd32768) begin
      saturate = 16'h8000;
    end else begin
      saturate = value[15:0];
    end
  endfunction

  always_ff @(posedge gated_clk) begin
    if (tap_age[7]) begin
      tap_value[15:0] <= saturate(scale_result);
    end
    if (tap_age[8]) begin
      tap_value[31:16] <= saturate(scale_result);
    end
  end

  // Ring accesses take a cycle without a builder read
  always_ff @(posedge clk) begin
    if (rst) begin
      library_state <= LIBRARY_IDLE;
    end else begin
      case (library_state)
        LIBRARY_IDLE: begin
          if (library_request) begin
            if (library_write && !load_open) begin
              library_state <= LIBRARY_SKIP;
            end else if (!builder_read) begin
              library_state <= LIBRARY_WAIT;
            end
          end
        end
        LIBRARY_WAIT: begin
          library_state <= LIBRARY_DATA;
        end
        default: begin
          library_state <= LIBRARY_IDLE;
        end
      endcase
    end
  end

  assign library_read = (library_state == LIBRARY_IDLE) & library_request & ~builder_read
                      & ~(library_write & ~load_open);

  // Write back the merged word while the load keeps the builder idle
  assign library_write_now = (library_state == LIBRARY_DATA) & library_write;
  assign library_ack = (library_state == LIBRARY_DATA) | (library_state == LIBRARY_SKIP);
  assign library_read_data = library_word[32 * library_lane +: 32];

endmodule
