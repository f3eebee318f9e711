// Ring to core FIFOs
module cfr_ring_cdc (
  input  logic        ring_clk,
  input  logic        ring_rst,
  input  logic        clk,
  input  logic        rst,

  input  logic        ring_command_push,
  input  logic        ring_command_write,
  input  logic [11:0] ring_command_address,
  input  logic [31:0] ring_command_data,
  output logic        ring_command_full,
  output logic        ring_response_valid,
  output logic [31:0] ring_response_data,
  input  logic        ring_response_pop,
  output logic        ring_core_in_reset,

  output logic        command_valid,
  output logic        command_write,
  output logic [11:0] command_address,
  output logic [31:0] command_data,
  input  logic        command_pop,
  input  logic        response_push,
  input  logic [31:0] response_data
);

  function automatic logic [3:0] gray(input logic [3:0] value);
    gray = value ^ (value >> 1);
  endfunction

  // Show each side's reset state to the other

  logic ring_request;
  logic ring_acknowledge;
  logic core_request;
  logic core_acknowledge;
  logic ring_request_seen;
  logic ring_acknowledge_seen;
  logic core_request_seen;
  logic core_acknowledge_seen;

  cfr_sync #(.WIDTH(2)) u_ring_state_sync (
    .clk      (clk),
    .data_in  ({ring_request, ring_acknowledge}),
    .data_out ({ring_request_seen, ring_acknowledge_seen})
  );

  cfr_sync #(.WIDTH(2)) u_core_state_sync (
    .clk      (ring_clk),
    .data_in  ({core_request, core_acknowledge}),
    .data_out ({core_request_seen, core_acknowledge_seen})
  );

  // Exchange resets, ring side
  //
  // A reset raises the request once the peer has dropped its last acknowledge, so that an
  // old acknowledge is never taken for a new one. Pointers are cleared only while the peer
  // is stopped, one cycle before the request or acknowledge tells the peer about it.
  //
  // A side in reset holds its acknowledge low. The ring side gives that up once the core has
  // acknowledged its own request, so that both exchanges finish inside overlapping resets,
  // while the core side keeps it, which starts every exchange from known values at power-up.

  logic ring_pending;
  logic ring_cleared;
  logic core_request_held;
  logic ring_request_next;
  logic ring_clear;
  logic ring_active;

  assign ring_request_next = ((ring_rst | ring_pending) & ~core_acknowledge_seen)
                           | (ring_request & (ring_rst | ~ring_cleared));
  assign ring_clear = core_request_seen | (ring_request & core_acknowledge_seen);
  assign ring_active = ~ring_rst & ~ring_pending & ~ring_request & ~core_request_seen;

  always_ff @(posedge ring_clk) begin
    ring_request      <= ring_request_next;
    ring_pending      <= (ring_rst | ring_pending) & ~ring_request_next;
    ring_cleared      <= ring_request & core_acknowledge_seen;
    core_request_held <= core_request_seen;
    ring_acknowledge  <= ~(ring_rst & ~core_acknowledge_seen) & core_request_seen & core_request_held;
  end

  assign ring_core_in_reset = ~ring_active;

  // Exchange resets, core side
  //
  // The core side tells the ring side two core cycles after it cleared its pointers, not
  // one, so that the pointers lead by a whole period beyond the bound on crossing paths. It
  // also waits for every read that it handed to the register file before it stopped, and
  // drops those responses, so that no response outlives the exchange.

  logic core_pending;
  logic core_clearing;
  logic core_cleared;
  logic [1:0] ring_request_held;
  logic core_request_next;
  logic core_clear;
  logic core_permit;
  logic core_open;
  logic core_active;
  logic [2:0] reads_owed;

  assign core_request_next = ((rst | core_pending) & ~ring_acknowledge_seen)
                           | (core_request & (rst | ~core_cleared));
  assign core_clear = ring_request_seen | (core_request & ring_acknowledge_seen);
  assign core_permit = ~rst & ~core_pending & ~core_request & ~ring_request_seen;
  assign core_active = core_permit & core_open;

  always_ff @(posedge clk) begin
    core_request      <= core_request_next;
    core_pending      <= (rst | core_pending) & ~core_request_next;
    core_clearing     <= core_request & ring_acknowledge_seen;
    core_cleared      <= core_clearing & core_request & ring_acknowledge_seen;
    ring_request_held <= {ring_request_held[0], ring_request_seen};
    core_acknowledge  <= ~rst & ring_request_seen & (&ring_request_held);
    core_open         <= core_permit & (core_open | (reads_owed == '0));
  end

  // Count reads in the register file

  logic command_accept;
  logic read_accept;
  logic response_accept;

  assign read_accept = command_accept & ~command_write;

  always_ff @(posedge clk) begin
    if (rst) begin
      reads_owed <= '0;
    end else if (read_accept & ~response_push) begin
      reads_owed <= reads_owed + 3'd1;
    end else if (response_push & ~read_accept & (reads_owed != '0)) begin
      reads_owed <= reads_owed - 3'd1;
    end
  end

  // Write commands on the ring side

  logic [44:0] command_storage [8];
  logic [3:0]  command_write_pointer;
  logic [3:0]  command_write_gray;
  logic [3:0]  command_read_pointer;
  logic [3:0]  command_read_gray;
  logic [3:0]  command_write_gray_seen;
  logic [3:0]  command_read_gray_seen;
  logic        command_full;
  logic        command_empty;
  logic        command_store;
  logic [3:0]  command_write_step;
  logic [3:0]  command_read_step;

  assign command_full = command_write_gray == {~command_read_gray_seen[3:2], command_read_gray_seen[1:0]};
  assign ring_command_full = command_full | ~ring_active;
  assign command_store = ring_command_push & ~ring_command_full;
  assign command_write_step = command_write_pointer + 4'd1;

  always_ff @(posedge ring_clk) begin
    if (command_store) begin
      command_storage[command_write_pointer[2:0]] <= {ring_command_write, ring_command_address, ring_command_data};
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_clear) begin
      command_write_pointer <= '0;
      command_write_gray    <= '0;
    end else if (command_store) begin
      command_write_pointer <= command_write_step;
      command_write_gray    <= gray(command_write_step);
    end
  end

  cfr_sync #(.WIDTH(4)) u_command_write_sync (
    .clk      (clk),
    .data_in  (command_write_gray),
    .data_out (command_write_gray_seen)
  );

  cfr_sync #(.WIDTH(4)) u_command_read_sync (
    .clk      (ring_clk),
    .data_in  (command_read_gray),
    .data_out (command_read_gray_seen)
  );

  // Read commands on the core side

  assign command_empty = command_read_gray == command_write_gray_seen;
  assign command_valid = core_active & ~command_empty;
  assign {command_write, command_address, command_data} = command_storage[command_read_pointer[2:0]];
  assign command_accept = command_pop & command_valid;
  assign command_read_step = command_read_pointer + 4'd1;

  always_ff @(posedge clk) begin
    if (core_clear) begin
      command_read_pointer <= '0;
      command_read_gray    <= '0;
    end else if (command_accept) begin
      command_read_pointer <= command_read_step;
      command_read_gray    <= gray(command_read_step);
    end
  end

  // Write responses on the core side

  logic [31:0] response_storage [8];
  logic [3:0]  response_write_pointer;
  logic [3:0]  response_write_gray;
  logic [3:0]  response_read_pointer;
  logic [3:0]  response_read_gray;
  logic [3:0]  response_write_gray_seen;
  logic [3:0]  response_read_gray_seen;
  logic        response_full;
  logic        response_empty;
  logic        response_take;
  logic [3:0]  response_write_step;
  logic [3:0]  response_read_step;

  // A response that finds the FIFO full is dropped and its frame reports LATE. The ring node
  // pops every response as soon as it is seen, so this never happens in operation.
  assign response_full = response_write_gray == {~response_read_gray_seen[3:2], response_read_gray_seen[1:0]};
  assign response_accept = response_push & core_active & ~response_full;
  assign response_write_step = response_write_pointer + 4'd1;

  always_ff @(posedge clk) begin
    if (response_accept) begin
      response_storage[response_write_pointer[2:0]] <= response_data;
    end
  end

  always_ff @(posedge clk) begin
    if (core_clear) begin
      response_write_pointer <= '0;
      response_write_gray    <= '0;
    end else if (response_accept) begin
      response_write_pointer <= response_write_step;
      response_write_gray    <= gray(response_write_step);
    end
  end

  cfr_sync #(.WIDTH(4)) u_response_write_sync (
    .clk      (ring_clk),
    .data_in  (response_write_gray),
    .data_out (response_write_gray_seen)
  );

  cfr_sync #(.WIDTH(4)) u_response_read_sync (
    .clk      (clk),
    .data_in  (response_read_gray),
    .data_out (response_read_gray_seen)
  );

  // Read responses on the ring side

  assign response_empty = response_read_gray == response_write_gray_seen;
  assign ring_response_valid = ring_active & ~response_empty;
  assign ring_response_data = response_storage[response_read_pointer[2:0]];
  assign response_take = ring_response_pop & ring_response_valid;
  assign response_read_step = response_read_pointer + 4'd1;

  always_ff @(posedge ring_clk) begin
    if (ring_clear) begin
      response_read_pointer <= '0;
      response_read_gray    <= '0;
    end else if (response_take) begin
      response_read_pointer <= response_read_step;
      response_read_gray    <= gray(response_read_step);
    end
  end

endmodule
