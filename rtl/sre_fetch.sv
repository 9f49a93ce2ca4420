// Ring fetch and return buffer of one replay port.
module sre_fetch #(
  parameter int RETURN_DEPTH = 8,
  parameter int PORT         = 0
) (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        rst,

  // RESTART
  input  logic        restart,
  input  logic [9:0]  restart_ptr,

  // RING POINTERS
  input  logic [9:0]  write_ptr,
  output logic [9:0]  read_ptr,
  output logic [9:0]  free_ptr,
  output logic        busy,

  // REQUEST REGISTER
  output logic        req_valid,
  output logic [3:0]  req_bank,
  output logic [7:0]  req_row,
  input  logic        req_grant,

  // LANDING
  input  logic        land_valid,
  input  logic [63:0] land_data,

  // RETURN BUFFER HEAD
  output logic        rb_valid,
  output logic [63:0] rb_data,
  input  logic        rb_pop
);

  localparam int COUNT_WIDTH = $clog2(RETURN_DEPTH + 1);
  localparam logic [COUNT_WIDTH-1:0] FULL = COUNT_WIDTH'(RETURN_DEPTH);
  localparam logic [3:0] BANK_OFFSET = 4'(2 * PORT);
  localparam logic [2:0] ROW_PORT = 3'(PORT);

  // ISSUE
  logic [COUNT_WIDTH-1:0] allocated;   // entries held from R0 load to pop
  logic                   credit;
  logic                   word_written;
  logic                   issue;
  logic                   load;
  logic                   granted;
  logic                   request_free;

  assign credit = (allocated != FULL) | rb_pop;
  assign word_written = write_ptr != read_ptr;
  assign issue = credit & word_written & ~busy;
  assign granted = req_valid & req_grant;

  // The grant arrives late in the cycle, so it only steers the final load.
  assign request_free = ~req_valid | req_grant;
  assign load = issue & request_free;

  // REQUEST REGISTER
  always_ff @(posedge clk) begin
    if (rst | restart) begin
      req_valid <= 1'b0;
    end else begin
      req_valid <= issue | (req_valid & ~req_grant);
    end
  end

  // Bank and row load whenever R0 empties, since without a new request
  // req_valid drops and they are not looked at.
  always_ff @(posedge clk) begin
    if (request_free) begin
      req_bank <= read_ptr[3:0] + BANK_OFFSET;
      req_row  <= {ROW_PORT, read_ptr[8:4]};
    end
  end

  // POINTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      read_ptr <= '0;
      free_ptr <= '0;
    end else if (restart) begin
      read_ptr <= restart_ptr & ~10'd1;
      free_ptr <= restart_ptr & ~10'd1;
    end else begin
      if (load) begin
        read_ptr <= read_ptr + 10'd1;
      end
      if (granted) begin
        free_ptr <= free_ptr + 10'd1;
      end
    end
  end

  // CREDITS
  always_ff @(posedge clk) begin
    if (rst | restart) begin
      allocated <= '0;
    end else if (load & ~rb_pop) begin
      allocated <= allocated + 1'b1;
    end else if (rb_pop & ~load) begin
      allocated <= allocated - 1'b1;
    end
  end

  // RESTART FLUSH
  // Eight cycles cover the last grant before the restart, which lands six
  // cycles after it.
  logic [2:0] flush_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      busy        <= 1'b0;
      flush_count <= '0;
    end else if (restart) begin
      busy        <= 1'b1;
      flush_count <= 3'd7;
    end else if (busy) begin
      flush_count <= flush_count - 3'd1;
      if (flush_count == 3'd0) begin
        busy <= 1'b0;
      end
    end
  end

  // RETURN BUFFER
  // The write and read positions are one-hot rings, so the head is an
  // AND-OR selection rather than a mux tree on a binary index.
  logic                    land_keep;
  logic [RETURN_DEPTH-1:0] write_select;
  logic [RETURN_DEPTH-1:0] read_select;
  logic [COUNT_WIDTH-1:0]  stored;
  logic [63:0]             entry_data [RETURN_DEPTH];

  assign land_keep = land_valid & ~busy;

  always_ff @(posedge clk) begin
    if (rst | restart) begin
      write_select <= RETURN_DEPTH'(1);
    end else if (land_keep) begin
      write_select <= {write_select[RETURN_DEPTH-2:0], write_select[RETURN_DEPTH-1]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst | restart) begin
      read_select <= RETURN_DEPTH'(1);
    end else if (rb_pop) begin
      read_select <= {read_select[RETURN_DEPTH-2:0], read_select[RETURN_DEPTH-1]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst | restart) begin
      stored <= '0;
    end else if (land_keep & ~rb_pop) begin
      stored <= stored + 1'b1;
    end else if (rb_pop & ~land_keep) begin
      stored <= stored - 1'b1;
    end
  end

  for (genvar entry = 0; entry < RETURN_DEPTH; entry++) begin : g_entry
    logic        entry_clk;
    logic [63:0] word;

    sre_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (land_keep & write_select[entry]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= land_data;
    end

    assign entry_data[entry] = word;
  end

  always_comb begin
    rb_data = '0;
    for (int entry = 0; entry < RETURN_DEPTH; entry++) begin
      rb_data = rb_data | (entry_data[entry] & {64{read_select[entry]}});
    end
  end

  assign rb_valid = stored != '0;

  // CHECKS
  // A reset clears the reads in flight, so a grant less than seven cycles
  // before the end of a reset never lands.
  read_latency: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    $past(rst, 1) || $past(rst, 2) || $past(rst, 3) ||
    $past(rst, 4) || $past(rst, 5) || $past(rst, 6) ||
    land_valid == $past(granted, 6))
    else $error("read landed other than 7 cycles after its grant");

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(rb_pop && !rb_valid)) else $error("return buffer popped while empty");
      assert (allocated <= FULL) else $error("return buffer overcommitted");
    end
  end

endmodule
