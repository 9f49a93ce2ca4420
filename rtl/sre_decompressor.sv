// Record parser and vector expander of one replay port.
module sre_decompressor (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        rst,
  input  logic        restart,
  input  logic        rb_valid,
  input  logic [63:0] rb_data,
  output logic        rb_pop,
  output logic        entry_valid,
  output logic [3:0]  entry_hold,
  output logic [63:0] entry_vector,
  input  logic        entry_ready,
  output logic        format_error
);

  localparam int WINDOW_BYTES = 24;
  localparam int RECORD_BYTES = 11;
  localparam int HEADER_BYTES = 3;
  localparam int ROOM_BYTES   = WINDOW_BYTES - 8;

  // The newest byte is always byte 23 and the head record starts at byte
  // 24 - window_count. A word shifts in at the top, and a parsed record only
  // moves the count, so the record length never steers the 192 window bits.
  logic [WINDOW_BYTES-1:0][7:0] window;
  logic [4:0]                   window_count;  // bytes held

  logic                         record_valid;
  logic [15:0]                  record_cycles; // replay cycles left, 1 to 65535
  logic [7:0]                   record_mask;
  logic [7:0][7:0]              record_data;   // changed bytes, lowest lane first

  function automatic logic [3:0] count_ones(logic [7:0] bits);
    logic [3:0] total;
    total = '0;
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      total = total + {3'b000, bits[bit_index]};
    end
    return total;
  endfunction

  // HEAD RECORD
  logic [WINDOW_BYTES+RECORD_BYTES-1:0][7:0] window_padded;
  logic [RECORD_BYTES-1:0][7:0]              head_bytes;
  logic [4:0]                                head_offset;
  logic [15:0]                               head_delta;
  logic [7:0]                                head_mask;
  logic [4:0]                                head_length;

  assign window_padded = {(8*RECORD_BYTES)'(0), window};
  assign head_offset   = 5'(WINDOW_BYTES) - window_count;
  assign head_bytes    = window_padded[head_offset +: RECORD_BYTES];
  assign head_delta    = {head_bytes[1], head_bytes[0]};
  assign head_mask     = head_bytes[2];
  assign head_length   = 5'(HEADER_BYTES) + {1'b0, count_ones(head_mask)};

  // HEAD RECORD TESTS
  // Both tests are decoded for every count from the byte that would hold the
  // mask, so that they do not wait for the head multiplexer. Above 16 bytes
  // the head record is always whole, so a word fits only when the record
  // parsed in this cycle leaves 16 bytes or less.
  logic head_whole;
  logic parse_makes_room;

  always_comb begin
    int changes;
    head_whole       = 1'b0;
    parse_makes_room = 1'b0;
    for (int count = HEADER_BYTES; count <= WINDOW_BYTES; count++) begin
      changes = int'(count_ones(window[WINDOW_BYTES-count+2]));
      if (window_count == 5'(count)) begin
        head_whole       = changes <= count - HEADER_BYTES;
        parse_makes_room = changes >= count - HEADER_BYTES - ROOM_BYTES;
      end
    end
  end

  // STAGE HANDSHAKE
  logic emit;
  logic record_last;
  logic record_free;
  logic parse;

  assign emit        = record_valid && (!entry_valid || entry_ready);
  assign record_last = record_cycles <= 16'd16;
  assign record_free = !record_valid || (emit && record_last);
  assign parse       = head_whole && record_free;

  // WINDOW ROOM AND COUNT
  logic       window_room;
  logic [4:0] window_left;

  assign window_room = (window_count <= 5'(ROOM_BYTES)) || (record_free && parse_makes_room);
  assign rb_pop      = rb_valid && !restart && window_room;
  assign window_left = parse ? window_count - head_length : window_count;

  always_ff @(posedge clk) begin
    if (rst || restart) begin
      window_count <= '0;
    end else begin
      window_count <= window_left + (rb_pop ? 5'd8 : 5'd0);
    end
  end

  // WINDOW REFILL
  logic window_clk;

  sre_clock_gate u_window_gate (
    .clk         (clk),
    .enable      (rb_pop),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  always_ff @(posedge window_clk) begin
    window <= {rb_data, window[WINDOW_BYTES-1:8]};
  end

  // PARSED RECORD
  logic        delta_zero;
  logic        record_clk;

  assign delta_zero = head_delta == 16'd0;

  always_ff @(posedge clk) begin
    if (rst || restart) begin
      record_valid <= 1'b0;
    end else if (record_free) begin
      record_valid <= head_whole;
    end
  end

  // Delta 0 is replayed as delta 1.
  always_ff @(posedge clk) begin
    if (parse) begin
      record_cycles <= {head_delta[15:1], head_delta[0] || delta_zero};
    end else if (emit) begin
      record_cycles <= {record_cycles[15:4] - 12'd1, record_cycles[3:0]};
    end
  end

  sre_clock_gate u_record_gate (
    .clk         (clk),
    .enable      (parse),
    .test_enable (scan_en),
    .gated_clk   (record_clk)
  );

  always_ff @(posedge record_clk) begin
    record_mask <= head_mask;
    record_data <= head_bytes[RECORD_BYTES-1:HEADER_BYTES];
  end

  always_ff @(posedge clk) begin
    if (rst || restart) begin
      format_error <= 1'b0;
    end else if (parse && delta_zero) begin
      format_error <= 1'b1;
    end
  end

  // VECTOR EXPANSION
  logic [7:0][7:0] expanded;

  always_comb begin
    logic [3:0] rank;
    rank = '0;
    for (int lane = 0; lane < 8; lane++) begin
      if (record_mask[lane]) begin
        expanded[lane] = record_data[rank[2:0]];
      end else begin
        expanded[lane] = entry_vector[8*lane +: 8];
      end
      rank = rank + {3'b000, record_mask[lane]};
    end
  end

  // ENTRY REGISTER
  // The entry vector is also the running vector: a split entry repeats it, so
  // it loads only with the last entry of a record.
  logic vector_load;
  logic vector_clk;

  assign vector_load = (emit && record_last) || rst || restart;

  always_ff @(posedge clk) begin
    if (rst || restart) begin
      entry_valid <= 1'b0;
    end else if (emit) begin
      entry_valid <= 1'b1;
    end else if (entry_ready) begin
      entry_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (emit) begin
      entry_hold <= record_last ? record_cycles[3:0] - 4'd1 : 4'd15;
    end
  end

  sre_clock_gate u_vector_gate (
    .clk         (clk),
    .enable      (vector_load),
    .test_enable (scan_en),
    .gated_clk   (vector_clk)
  );

  always_ff @(posedge vector_clk) begin
    if (rst || restart) begin
      entry_vector <= '0;
    end else begin
      entry_vector <= expanded;
    end
  end

endmodule
