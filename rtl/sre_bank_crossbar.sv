// Bank arbiters with the command and read-data crossbars between banks and ports.
module sre_bank_crossbar (
  input  logic               clk,
  input  logic               scan_en,
  input  logic               rst,

  input  logic [7:0]         req_valid,
  input  logic [7:0][3:0]    req_bank,
  input  logic [7:0][7:0]    req_row,
  output logic [7:0]         req_grant,

  input  logic [1:0]         wr_valid,
  input  logic [1:0][2:0]    wr_pair,
  input  logic [1:0][7:0]    wr_row,
  input  logic [1:0][127:0]  wr_data,
  input  logic               wr_priority,
  output logic [1:0]         wr_grant,

  output logic [15:0]        bank_cmd_valid,
  output logic [15:0]        bank_cmd_write,
  output logic [15:0][7:0]   bank_cmd_row,
  output logic [15:0][63:0]  bank_cmd_wdata,
  output logic [15:0][2:0]   bank_cmd_port,
  input  logic [15:0]        bank_rd_valid,
  input  logic [15:0][2:0]   bank_rd_port,
  input  logic [15:0][63:0]  bank_rd_data,

  output logic [7:0]         land_valid,
  output logic [7:0][63:0]   land_data
);

  localparam int PORTS = 8;
  localparam int BANKS = 16;
  localparam int PAIRS = 8;

  function automatic logic [PORTS-1:0] set_below(input logic [PORTS-1:0] vector);
    set_below[0] = 1'b0;
    for (int i = 1; i < PORTS; i++) begin
      set_below[i] = set_below[i-1] | vector[i-1];
    end
  endfunction

  // REQUEST DECODE
  logic [BANKS-1:0][PORTS-1:0] bank_request;
  logic [PAIRS-1:0]            pair_busy;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      for (int p = 0; p < PORTS; p++) begin
        bank_request[b][p] = req_valid[p] && req_bank[p] == 4'(b);
      end
    end
    for (int k = 0; k < PAIRS; k++) begin
      pair_busy[k] = |{bank_request[2*k], bank_request[2*k+1]};
    end
  end

  // FILL GRANT
  logic [PAIRS-1:0] first_pair;
  logic [PAIRS-1:0] second_pair;

  always_comb begin
    for (int k = 0; k < PAIRS; k++) begin
      first_pair[k]  = wr_valid[0] && wr_pair[0] == 3'(k);
      second_pair[k] = wr_valid[1] && wr_pair[1] == 3'(k);
    end
  end

  assign wr_grant[0] = wr_valid[0] && (wr_priority || !(|(first_pair & pair_busy)));
  assign wr_grant[1] = wr_grant[0] && wr_valid[1] && !(|(second_pair & pair_busy));

  // READ ARBITRATION
  logic [BANKS-1:0][PORTS-1:0] rotate_mask;   // ports after the one served last
  logic [BANKS-1:0][PORTS-1:0] bank_pick;
  logic [BANKS-1:0][PORTS-1:0] read_grant;

  // The fill's priority is applied after the pick to keep it off the request path.
  always_comb begin
    logic [PORTS-1:0] masked;
    for (int b = 0; b < BANKS; b++) begin
      masked = bank_request[b] & rotate_mask[b];
      if (|masked) begin
        bank_pick[b] = masked & ~set_below(masked);
      end else begin
        bank_pick[b] = bank_request[b] & ~set_below(bank_request[b]);
      end
      read_grant[b] = (wr_priority && first_pair[b/2]) ? '0 : bank_pick[b];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rotate_mask <= '1;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        if (|read_grant[b]) begin
          rotate_mask[b] <= set_below(read_grant[b]);
        end
      end
    end
  end

  always_comb begin
    req_grant = '0;
    for (int b = 0; b < BANKS; b++) begin
      req_grant = req_grant | read_grant[b];
    end
  end

  // BANK COMMANDS
  logic [BANKS-1:0]      write_first;
  logic [BANKS-1:0]      write_second;
  logic [BANKS-1:0][7:0] read_row;
  logic [BANKS-1:0][2:0] read_port;
  logic [BANKS-1:0][7:0] write_row;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      write_first[b]  = wr_grant[0] && first_pair[b/2];
      write_second[b] = wr_grant[1] && second_pair[b/2];
      read_row[b]  = '0;
      read_port[b] = '0;
      for (int p = 0; p < PORTS; p++) begin
        read_row[b]  = read_row[b] | (req_row[p] & {8{read_grant[b][p]}});
        read_port[b] = read_port[b] | (3'(p) & {3{read_grant[b][p]}});
      end

      bank_cmd_write[b] = write_first[b] || write_second[b];
      bank_cmd_valid[b] = bank_cmd_write[b] || |read_grant[b];
      bank_cmd_port[b]  = read_port[b];

      // Slot 1 never offers the pair of slot 0, which lets the offer steer the write data
      // ahead of the grant.
      if (second_pair[b/2]) begin
        bank_cmd_wdata[b] = wr_data[1][64*(b%2) +: 64];
        write_row[b]      = wr_row[1];
      end else begin
        bank_cmd_wdata[b] = wr_data[0][64*(b%2) +: 64];
        write_row[b]      = wr_row[0];
      end
      bank_cmd_row[b] = bank_cmd_write[b] ? write_row[b] : read_row[b];
    end
  end

  // HALF-FIELD SELECTION (R4)
  logic [PORTS-1:0][BANKS-1:0] port_match;
  logic [PORTS-1:0][1:0]       field_match;   // 0 west, 1 east
  logic [PORTS-1:0][1:0][63:0] field_word;
  logic [PORTS-1:0][1:0]       field_valid;

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      for (int b = 0; b < BANKS; b++) begin
        port_match[p][b] = bank_rd_valid[b] && bank_rd_port[b] == 3'(p);
      end
      for (int h = 0; h < 2; h++) begin
        field_match[p][h] = |port_match[p][8*h +: 8];
        field_word[p][h]  = '0;
        for (int b = 8*h; b < 8*h + 8; b++) begin
          field_word[p][h] = field_word[p][h] | (bank_rd_data[b] & {64{port_match[p][b]}});
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      field_valid <= '0;
    end else begin
      field_valid <= field_match;
    end
  end

  // WEST AND EAST SELECTION (R5)
  logic [PORTS-1:0]       merged_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      merged_valid <= '0;
    end else begin
      for (int p = 0; p < PORTS; p++) begin
        merged_valid[p] <= |field_valid[p];
      end
    end
  end

  // TRANSPORT REGISTER (R6)
  always_ff @(posedge clk) begin
    if (rst) begin
      land_valid <= '0;
    end else begin
      land_valid <= merged_valid;
    end
  end

  // GATED DATA REGISTERS
  for (genvar p = 0; p < PORTS; p++) begin : g_port
    logic [1:0]        field_clk;
    logic [1:0][63:0]  field_q;
    logic              merged_clk;
    logic [63:0]       merged_q;
    logic              land_clk;
    logic [63:0]       land_q;

    for (genvar h = 0; h < 2; h++) begin : g_field
      sre_clock_gate u_field_gate (
        .clk         (clk),
        .enable      (field_match[p][h]),
        .test_enable (scan_en),
        .gated_clk   (field_clk[h])
      );

      always_ff @(posedge field_clk[h]) begin
        field_q[h] <= field_word[p][h];
      end
    end

    sre_clock_gate u_merged_gate (
      .clk         (clk),
      .enable      (|field_valid[p]),
      .test_enable (scan_en),
      .gated_clk   (merged_clk)
    );

    always_ff @(posedge merged_clk) begin
      merged_q <= field_valid[p][0] ? field_q[0] : field_q[1];
    end

    sre_clock_gate u_land_gate (
      .clk         (clk),
      .enable      (merged_valid[p]),
      .test_enable (scan_en),
      .gated_clk   (land_clk)
    );

    always_ff @(posedge land_clk) begin
      land_q <= merged_q;
    end

    assign land_data[p] = land_q;
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!wr_grant[1] || wr_pair[1] != wr_pair[0])
        else $error("both fill slots granted on pair %0d", wr_pair[0]);
      for (int p = 0; p < PORTS; p++) begin
        assert ($onehot0(port_match[p]))
          else $error("two banks return data for port %0d", p);
      end
    end
  end

endmodule
