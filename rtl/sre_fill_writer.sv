// Fill stream input, beat FIFO and ring write pointers.
module sre_fill_writer (
  input  logic                clk,
  input  logic                scan_en,
  input  logic                rst,
  input  logic                quiesce,

  input  logic                fill_valid,
  input  logic [2:0]          fill_port,
  input  logic [127:0]        fill_data,
  output logic                fill_ready,

  input  logic [7:0]          restart,
  input  logic [9:0]          restart_ptr,
  input  logic [7:0][9:0]     free_ptr,
  output logic [7:0][9:0]     write_ptr,
  output logic [7:0]          fill_hold,

  output logic [1:0]          wr_valid,
  output logic [1:0][2:0]     wr_pair,
  output logic [1:0][7:0]     wr_row,
  output logic [1:0][127:0]   wr_data,
  output logic                wr_priority,
  input  logic [1:0]          wr_grant
);

  localparam int PORTS   = 8;
  localparam int ENTRIES = 4;

  // INPUT REGISTER
  logic         input_offered;
  logic         input_taken;
  logic [2:0]   input_port;
  logic [127:0] input_data;
  logic         input_clk;
  logic         push;

  always_ff @(posedge clk) begin
    if (rst) begin
      input_offered <= 1'b0;
      input_taken   <= 1'b0;
    end else begin
      input_offered <= fill_valid;
      input_taken   <= fill_ready;
    end
  end

  sre_clock_gate u_input_gate (
    .clk         (clk),
    .enable      (fill_ready),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk) begin
    input_port <= fill_port;
    input_data <= fill_data;
  end

  assign push = input_offered && input_taken;

  // BEAT DATA
  logic [ENTRIES-1:0]        head;   // one-hot, oldest beat
  logic [ENTRIES-1:0]        second;
  logic [ENTRIES-1:0]        tail;   // one-hot, next entry written
  logic [ENTRIES-1:0][127:0] entry_data;

  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic         entry_clk;
    logic [127:0] data_q;

    sre_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (push && tail[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data_q <= input_data;
    end

    assign entry_data[i] = data_q;
  end

  assign second = {head[ENTRIES-2:0], head[ENTRIES-1]};

  always_comb begin
    wr_data[0] = '0;
    wr_data[1] = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      wr_data[0] = wr_data[0] | (entry_data[i] & {128{head[i]}});
      wr_data[1] = wr_data[1] | (entry_data[i] & {128{second[i]}});
    end
  end

  // BEAT ORDER
  // The ports of the queued beats are also kept oldest first, which keeps the head pointer
  // out of the next offer.
  logic [2:0]              count;
  logic [ENTRIES-1:0][2:0] order_port;
  logic [ENTRIES-1:0]      order_live;   // queued and not discarded by a restart
  logic [ENTRIES-1:0][2:0] after_port;   // order after this edge, before any beat leaves
  logic [ENTRIES-1:0]      after_live;
  logic                    skip;

  always_comb begin
    for (int j = 0; j < ENTRIES; j++) begin
      if (count > 3'(j)) begin
        after_port[j] = order_port[j];
        after_live[j] = order_live[j] && !restart[order_port[j]];
      end else begin
        after_port[j] = input_port;
        after_live[j] = count == 3'(j) && push && !restart[input_port];
      end
    end
  end

  assign skip        = count != 3'd0 && !order_live[0];
  assign wr_priority = count >= 3'd2;

  // RING SPACE AND MAPPING
  logic [PORTS-1:0][9:0]      gap;          // write_ptr minus free_ptr, one cycle old
  logic [PORTS-1:0][1:0]      last_beats;   // beats written since gap was taken
  logic [PORTS-1:0][5:0]      gap_fits;
  logic [PORTS-1:0][3:0]      room;         // room for a beat after 0 to 3 more beats
  logic [PORTS-1:0][3:0][2:0] port_pair;
  logic [PORTS-1:0][3:0][4:0] port_row;

  // Space is counted against a free pointer two cycles old, which can only underestimate it.
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      for (int k = 0; k < 6; k++) begin
        gap_fits[p][k] = gap[p] <= 10'(510 - 2*k);
      end
      for (int w = 0; w < 4; w++) begin
        room[p][w]      = gap_fits[p][3'(last_beats[p]) + 3'(w)];
        port_pair[p][w] = write_ptr[p][3:1] + 3'(p + w);
        port_row[p][w]  = 5'((write_ptr[p][8:1] + 8'(w)) >> 3);
      end
    end
  end

  // OFFER REGISTERS
  typedef struct packed {
    logic       live;
    logic       fits;   // ring space, and for slot 1 another pair than slot 0
    logic [2:0] port;
    logic [2:0] pair;
    logic [4:0] row;    // ring word bits 8:4
  } offer_t;

  offer_t [1:0]      offer;
  offer_t [2:0][1:0] candidate;   // after 0, 1 or 2 beats leave

  // The next offer is built for each number of beats that can leave, and the grant picks one.
  always_comb begin
    int ahead;
    for (int leave = 0; leave < 3; leave++) begin
      for (int s = 0; s < 2; s++) begin
        ahead = 0;
        for (int i = 0; i < leave; i++) begin
          ahead = ahead + int'(after_port[i] == after_port[leave + s]);
        end
        if (s == 1) begin
          ahead = ahead + int'(after_port[leave] == after_port[leave + 1]);
        end
        candidate[leave][s].live = after_live[leave + s];
        candidate[leave][s].port = after_port[leave + s];
        candidate[leave][s].pair = port_pair[after_port[leave + s]][ahead];
        candidate[leave][s].row  = port_row[after_port[leave + s]][ahead];
        candidate[leave][s].fits = room[after_port[leave + s]][ahead];
      end
      candidate[leave][1].fits = candidate[leave][1].fits
                                 && candidate[leave][1].pair != candidate[leave][0].pair;
    end
  end

  // A restart withdraws the port's offer in its own cycle to keep discarded beats out of banks.
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      wr_valid[s] = offer[s].live && offer[s].fits && !restart[offer[s].port];
      wr_pair[s]  = offer[s].pair;
      wr_row[s]   = {offer[s].port, offer[s].row};
    end
  end

  // FIFO POINTERS AND READY
  logic       leave_one;
  logic       leave_two;
  logic [2:0] count_next;

  assign leave_two  = wr_grant[1];
  assign leave_one  = skip || (wr_grant[0] && !wr_grant[1]);
  assign count_next = count + 3'(push) - {1'b0, leave_two, leave_one};

  always_ff @(posedge clk) begin
    if (rst) begin
      head       <= 4'b0001;
      tail       <= 4'b0001;
      count      <= '0;
      order_live <= '0;
      offer      <= '0;
      fill_ready <= 1'b0;
    end else begin
      if (leave_two) begin
        head       <= {head[ENTRIES-3:0], head[ENTRIES-1:ENTRIES-2]};
        order_port <= {after_port[ENTRIES-1], after_port[ENTRIES-1], after_port[ENTRIES-1:2]};
        order_live <= {2'b00, after_live[ENTRIES-1:2]};
        offer      <= candidate[2];
      end else if (leave_one) begin
        head       <= second;
        order_port <= {after_port[ENTRIES-1], after_port[ENTRIES-1:1]};
        order_live <= {1'b0, after_live[ENTRIES-1:1]};
        offer      <= candidate[1];
      end else begin
        order_port <= after_port;
        order_live <= after_live;
        offer      <= candidate[0];
      end
      if (push) begin
        tail <= {tail[ENTRIES-2:0], tail[ENTRIES-1]};
      end
      count      <= count_next;
      fill_ready <= !quiesce && 4'(count_next) + 4'(fill_ready) <= 4'd3;
    end
  end

  // WRITE POINTERS
  logic [PORTS-1:0][1:0] beats;
  logic [PORTS-1:0][9:0] ptr_plus_two;
  logic [PORTS-1:0][9:0] ptr_plus_four;

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      beats[p] = 2'(wr_grant[0] && offer[0].port == 3'(p))
               + 2'(wr_grant[1] && offer[1].port == 3'(p));
      ptr_plus_two[p]  = write_ptr[p] + 10'd2;
      ptr_plus_four[p] = write_ptr[p] + 10'd4;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr  <= '0;
      gap        <= {PORTS{10'd512}};
      last_beats <= '0;
      fill_hold  <= '0;
    end else begin
      for (int p = 0; p < PORTS; p++) begin
        if (restart[p]) begin
          write_ptr[p]  <= restart_ptr & 10'h3FE;
          gap[p]        <= 10'd512;
          last_beats[p] <= '0;
        end else begin
          if (beats[p] == 2'd2) begin
            write_ptr[p] <= ptr_plus_four[p];
          end else if (beats[p] == 2'd1) begin
            write_ptr[p] <= ptr_plus_two[p];
          end
          gap[p]        <= write_ptr[p] - free_ptr[p];
          last_beats[p] <= beats[p];
        end
        fill_hold[p] <= offer[0].live && offer[0].port == 3'(p) && !offer[0].fits;
      end
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (count_next <= 3'(ENTRIES))
        else $error("fill FIFO overflow or underflow, count %0d", count_next);
      assert (!wr_grant[1] || wr_grant[0])
        else $error("second fill slot granted without the first");
    end
  end

endmodule
