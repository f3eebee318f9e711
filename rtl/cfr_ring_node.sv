// Register ring node
module cfr_ring_node (
  input  logic        ring_clk,
  input  logic        ring_rst,

  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,

  output logic        ring_command_push,
  output logic        ring_command_write,
  output logic [11:0] ring_command_address,
  output logic [31:0] ring_command_data,
  input  logic        ring_command_full,
  input  logic        ring_response_valid,
  input  logic [31:0] ring_response_data,
  output logic        ring_response_pop,
  input  logic        ring_core_in_reset
);

  localparam logic [3:0] COMMAND_READ  = 4'd1;
  localparam logic [3:0] COMMAND_WRITE = 4'd2;
  localparam logic [3:0] COMMAND_BURST = 4'd3;

  localparam logic [7:0] STATUS_DONE     = 8'h01;
  localparam logic [7:0] STATUS_IN_RESET = 8'h02;
  localparam logic [7:0] STATUS_LATE     = 8'h04;
  localparam logic [7:0] STATUS_BAD      = 8'h08;

  // Register the ring pins
  //
  // The byte pipeline and the frame fields below carry no reset. A frame that starts in the
  // first cycle after ring_rst_n rises reaches these registers while the reset tree is still
  // asserted, and every field is loaded again at a fixed byte of each frame.

  logic       input_valid;
  logic [7:0] input_data;

  always_ff @(posedge ring_clk) begin
    input_valid <= ring_in_valid;
    input_data  <= ring_in_data;
  end

  // Count the bytes of each frame

  logic        byte_valid;
  logic        byte_first;
  logic [7:0]  byte_data;
  logic [10:0] byte_index;
  logic        byte_last;

  always_ff @(posedge ring_clk) begin
    byte_valid <= input_valid;
    byte_first <= input_valid & ~byte_valid;
    byte_data  <= input_data;
    if (input_valid & ~byte_valid) begin
      byte_index <= '0;
    end else if (byte_index != '1) begin
      byte_index <= byte_index + 11'd1;
    end
  end

  assign byte_last = byte_valid & ~input_valid;

  // Register the outgoing byte

  logic       output_valid;
  logic       output_first;
  logic [7:0] output_data;
  logic [7:0] next_data;
  logic       blocked;

  always_ff @(posedge ring_clk) begin
    output_valid <= byte_valid;
    output_first <= byte_first;
    output_data  <= next_data;
  end

  // Forward nothing during the reset, nor the rest of a frame whose start fell in it
  always_ff @(posedge ring_clk) begin
    blocked <= ring_rst | (blocked & output_valid & ~output_first);
  end

  assign ring_out_valid = output_valid & ~ring_rst & (output_first | ~blocked);
  assign ring_out_data  = output_data;

  // Keep the header fields

  logic        frame_taken;
  logic [3:0]  frame_command;
  logic [11:0] frame_address;
  logic [7:0]  frame_count;
  logic [23:0] word_bytes;

  always_ff @(posedge ring_clk) begin
    if (byte_valid) begin
      word_bytes <= {word_bytes[15:0], byte_data};
    end
    if (byte_valid & byte_first) begin
      frame_taken <= byte_data == 8'd0;
    end
    if (byte_valid & (byte_index == 11'd1)) begin
      frame_command <= byte_data[7:4];
    end
    if (byte_valid & (byte_index == 11'd3)) begin
      frame_count <= byte_data;
    end
  end

  // Decode the command

  logic        is_read;
  logic        is_write;
  logic        is_known;
  logic [10:0] status_index;

  assign is_read  = frame_command == COMMAND_READ;
  assign is_write = (frame_command == COMMAND_WRITE) | (frame_command == COMMAND_BURST);
  assign is_known = is_read | is_write;

  always_comb begin
    case (frame_command)
      COMMAND_READ:  status_index = 11'd12;
      COMMAND_WRITE: status_index = 11'd8;
      COMMAND_BURST: status_index = 11'd8 + {1'b0, frame_count, 2'b00};
      default:       status_index = '1;
    endcase
  end

  // Find the role of each byte
  //
  // The byte in the output register belongs to the same frame as the one behind it from
  // byte 1 on, so its forwarding decides whether this node acts on the frame.

  logic frame_live;
  logic at_header;
  logic at_status;
  logic at_short_end;
  logic at_word_end;
  logic at_data;
  logic frame_goes_on;

  assign frame_live    = byte_valid & ~byte_first & frame_taken & ring_out_valid;
  assign frame_goes_on = input_valid;
  assign at_header     = frame_live & (byte_index == 11'd2);
  assign at_status     = frame_live & (byte_index >= 11'd4) & (byte_index == status_index);
  assign at_short_end  = frame_live & byte_last & ((byte_index < 11'd4) | (byte_index < status_index));
  assign at_word_end   = frame_live & is_write & (byte_index[1:0] == 2'd3) & (byte_index >= 11'd7)
                       & (byte_index < status_index);
  assign at_data       = frame_live & is_read & (byte_index >= 11'd8) & (byte_index <= 11'd11);

  // Track the frame status

  logic        status_bad;
  logic        status_in_reset;
  logic        status_refused;
  logic        status_late;
  logic        read_lost;
  logic        granted;
  logic        want_read;
  logic        want_word;

  // A word that the core cannot take ends the frame's access, so that no later word lands
  assign granted   = ~status_in_reset & ~status_bad;
  assign want_read = at_header & is_read & ~ring_core_in_reset & frame_goes_on;
  assign want_word = at_word_end & granted & ~status_refused & frame_goes_on;

  // Pass reads and whole words to the core
  always_comb begin
    ring_command_push    = (want_read | want_word) & ~ring_command_full;
    ring_command_write   = ~want_read;
    ring_command_address = want_read ? {frame_address[11:8], byte_data} : frame_address;
    ring_command_data    = {word_bytes, byte_data};
  end

  // Match responses to reads
  //
  // Responses return in the order of the reads. One that comes after its frame gave up on it
  // is counted here and dropped when it arrives, so that it never fills a later frame.

  logic        read_wanted;
  logic        read_ready;
  logic [31:0] read_word;
  logic [4:0]  responses_to_drop;
  logic        response_capture;
  logic        response_drop;
  logic        read_abandon;
  logic        read_due;
  logic        read_in_time;
  logic        read_cut;

  assign ring_response_pop = ring_response_valid;
  assign response_drop     = ring_response_valid & (responses_to_drop != '0);
  assign response_capture  = ring_response_valid & read_wanted & (responses_to_drop == '0);
  assign read_due          = frame_live & is_read & granted & (byte_index == 11'd8);
  assign read_in_time      = read_ready | response_capture;
  assign read_cut          = read_lost | ring_core_in_reset;
  assign read_abandon      = read_wanted & ~response_capture & ((read_due & ~read_in_time) | byte_last);

  always_ff @(posedge ring_clk) begin
    if (response_capture) begin
      read_word <= ring_response_data;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_rst | ring_core_in_reset) begin
      read_wanted       <= 1'b0;
      read_ready        <= 1'b0;
      responses_to_drop <= '0;
    end else begin
      if (want_read & ring_command_push) begin
        read_wanted <= 1'b1;
      end else if (response_capture | read_abandon) begin
        read_wanted <= 1'b0;
      end
      if (response_capture) begin
        read_ready <= 1'b1;
      end else if (at_header) begin
        read_ready <= 1'b0;
      end
      if (read_abandon & ~response_drop) begin
        responses_to_drop <= responses_to_drop + 5'd1;
      end else if (~read_abandon & response_drop) begin
        responses_to_drop <= responses_to_drop - 5'd1;
      end
    end
  end

  // Report a core reset that cut the access as IN_RESET, whatever it reached
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      status_bad      <= 1'b0;
      status_in_reset <= 1'b0;
      status_refused  <= 1'b0;
      status_late     <= 1'b0;
      read_lost       <= 1'b0;
    end else if (at_header) begin
      status_bad      <= ~is_known;
      status_in_reset <= is_known & ring_core_in_reset;
      status_refused  <= want_read & ring_command_full;
      status_late     <= 1'b0;
      read_lost       <= 1'b0;
    end else begin
      if (want_word & ring_command_full) begin
        if (ring_core_in_reset) begin
          status_in_reset <= 1'b1;
        end else begin
          status_refused <= 1'b1;
        end
      end
      if (read_wanted & ring_core_in_reset) begin
        read_lost <= 1'b1;
      end
      if (read_due & ~read_in_time) begin
        if (read_cut) begin
          status_in_reset <= 1'b1;
        end else begin
          status_late <= 1'b1;
        end
      end
    end
  end

  // Load and step the word address
  always_ff @(posedge ring_clk) begin
    if (byte_valid & (byte_index == 11'd1)) begin
      frame_address[11:8] <= byte_data[3:0];
    end else if (byte_valid & (byte_index == 11'd2)) begin
      frame_address[7:0] <= byte_data;
    end else if (at_word_end) begin
      frame_address <= frame_address + 12'd1;
    end
  end

  // Fill the outgoing byte

  logic [7:0]  status_byte;
  logic [7:0]  data_byte;
  logic [31:0] fill_word;
  logic        fill_data;

  always_comb begin
    if (status_bad) begin
      status_byte = STATUS_BAD;
    end else if (status_in_reset) begin
      status_byte = STATUS_IN_RESET;
    end else if (is_read) begin
      status_byte = status_late ? STATUS_LATE : STATUS_DONE;
    end else begin
      status_byte = status_refused ? 8'h00 : STATUS_DONE;
    end
  end

  assign fill_word = read_ready ? read_word : ring_response_data;
  assign fill_data = at_data & granted & ~(read_due & ~read_in_time & read_cut);

  always_comb begin
    case (byte_index[1:0])
      2'd0:    data_byte = fill_word[31:24];
      2'd1:    data_byte = read_word[23:16];
      2'd2:    data_byte = read_word[15:8];
      default: data_byte = read_word[7:0];
    endcase
    if (status_late | (read_due & ~read_in_time)) begin
      data_byte = 8'hFF;
    end
  end

  always_comb begin
    next_data = byte_data;
    if (byte_first) begin
      next_data = byte_data - 8'd1;
    end else if (at_status) begin
      next_data = status_byte;
    end else if (at_short_end) begin
      next_data = STATUS_BAD;
    end else if (fill_data) begin
      next_data = data_byte;
    end
  end

endmodule
