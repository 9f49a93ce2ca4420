// Eight-port stimulus replay engine, one flat block.
module harbory_sre #(
  parameter int RETURN_DEPTH = 8
) (
  // CLOCKS AND RESETS
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         hclk,
  input  logic         hresetn,

  // FILL STREAM
  input  logic         fill_valid,
  input  logic [2:0]   fill_port,
  input  logic [127:0] fill_data,
  output logic         fill_ready,

  // REPLAY PORTS
  output logic [7:0]   replay_valid,
  output logic [511:0] replay_data,
  input  logic [7:0]   replay_ready,

  // AHB-LITE REGISTER PORT
  input  logic         hsel,
  input  logic [11:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic         hreadyout,
  output logic         hresp,
  output logic [31:0]  hrdata,

  // SCAN
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  localparam int PORTS = 8;
  localparam int BANKS = 16;

  // CORE RESET
  logic core_rst;
  logic core_quiesce;

  sre_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst       (core_rst),
    .quiesce   (core_quiesce)
  );

  // REGISTER PORT AND CROSSING
  logic        cmd_valid;
  logic        cmd_write;
  logic [7:0]  cmd_addr;
  logic [31:0] cmd_wdata;
  logic        cmd_ok;
  logic [31:0] cmd_rdata;

  logic        fab_req;
  logic        fab_write;
  logic [7:0]  fab_addr;
  logic [31:0] fab_wdata;
  logic        fab_done;
  logic        fab_ok;
  logic [31:0] fab_rdata;
  logic        fab_core_ready;
  logic        fab_busy;

  sre_regs u_regs (
    .hclk       (hclk),
    .hresetn    (hresetn),
    .hsel       (hsel),
    .haddr      (haddr),
    .htrans     (htrans),
    .hwrite     (hwrite),
    .hsize      (hsize),
    .hwdata     (hwdata),
    .hready     (hready),
    .hreadyout  (hreadyout),
    .hresp      (hresp),
    .hrdata     (hrdata),
    .core_ready (fab_core_ready),
    .link_busy  (fab_busy),
    .req        (fab_req),
    .req_write  (fab_write),
    .req_addr   (fab_addr),
    .req_wdata  (fab_wdata),
    .done       (fab_done),
    .done_ok    (fab_ok),
    .done_rdata (fab_rdata)
  );

  sre_cdc u_cdc (
    .hclk           (hclk),
    .hresetn        (hresetn),
    .fab_req        (fab_req),
    .fab_write      (fab_write),
    .fab_addr       (fab_addr),
    .fab_wdata      (fab_wdata),
    .fab_done       (fab_done),
    .fab_ok         (fab_ok),
    .fab_rdata      (fab_rdata),
    .fab_core_ready (fab_core_ready),
    .fab_busy       (fab_busy),
    .core_clk       (core_clk),
    .core_rst       (core_rst),
    .cmd_valid      (cmd_valid),
    .cmd_write      (cmd_write),
    .cmd_addr       (cmd_addr),
    .cmd_wdata      (cmd_wdata),
    .cmd_ok         (cmd_ok),
    .cmd_rdata      (cmd_rdata)
  );

  // CORE CONFIGURATION AND STATUS
  logic [7:0]       group_run;
  logic [PORTS-1:0][2:0] port_group;
  logic [PORTS-1:0] restart;
  logic [9:0]       restart_ptr;
  logic [PORTS-1:0][9:0] write_ptr;
  logic [PORTS-1:0][9:0] read_ptr;
  logic [PORTS-1:0][9:0] free_ptr;
  logic [PORTS-1:0][6:0] skew_level;
  logic [PORTS-1:0] fill_hold;
  logic [PORTS-1:0] format_error;
  logic [PORTS-1:0] port_busy;

  sre_core_config u_core_config (
    .clk          (core_clk),
    .rst          (core_rst),
    .cmd_valid    (cmd_valid),
    .cmd_write    (cmd_write),
    .cmd_addr     (cmd_addr),
    .cmd_wdata    (cmd_wdata),
    .cmd_ok       (cmd_ok),
    .cmd_rdata    (cmd_rdata),
    .group_run    (group_run),
    .port_group   (port_group),
    .restart      (restart),
    .restart_ptr  (restart_ptr),
    .port_busy    (port_busy),
    .write_ptr    (write_ptr),
    .read_ptr     (read_ptr),
    .skew_level   (skew_level),
    .fill_hold    (fill_hold),
    .format_error (format_error)
  );

  // FILL WRITER
  logic [1:0]        wr_valid;
  logic [1:0][2:0]   wr_pair;
  logic [1:0][7:0]   wr_row;
  logic [1:0][127:0] wr_data;
  logic              wr_priority;
  logic [1:0]        wr_grant;

  sre_fill_writer u_fill (
    .clk         (core_clk),
    .scan_en     (scan_en),
    .rst         (core_rst),
    .quiesce     (core_quiesce),
    .fill_valid  (fill_valid),
    .fill_port   (fill_port),
    .fill_data   (fill_data),
    .fill_ready  (fill_ready),
    .restart     (restart),
    .restart_ptr (restart_ptr),
    .free_ptr    (free_ptr),
    .write_ptr   (write_ptr),
    .fill_hold   (fill_hold),
    .wr_valid    (wr_valid),
    .wr_pair     (wr_pair),
    .wr_row      (wr_row),
    .wr_data     (wr_data),
    .wr_priority (wr_priority),
    .wr_grant    (wr_grant)
  );

  // BANK CROSSBAR
  logic [PORTS-1:0]       req_valid;
  logic [PORTS-1:0][3:0]  req_bank;
  logic [PORTS-1:0][7:0]  req_row;
  logic [PORTS-1:0]       req_grant;
  logic [PORTS-1:0]       land_valid;
  logic [PORTS-1:0][63:0] land_data;

  logic [BANKS-1:0]       bank_cmd_valid;
  logic [BANKS-1:0]       bank_cmd_write;
  logic [BANKS-1:0][7:0]  bank_cmd_row;
  logic [BANKS-1:0][63:0] bank_cmd_wdata;
  logic [BANKS-1:0][2:0]  bank_cmd_port;
  logic [BANKS-1:0]       bank_rd_valid;
  logic [BANKS-1:0][2:0]  bank_rd_port;
  logic [BANKS-1:0][63:0] bank_rd_data;

  sre_bank_crossbar u_crossbar (
    .clk            (core_clk),
    .scan_en     (scan_en),
    .rst            (core_rst),
    .req_valid      (req_valid),
    .req_bank       (req_bank),
    .req_row        (req_row),
    .req_grant      (req_grant),
    .wr_valid       (wr_valid),
    .wr_pair        (wr_pair),
    .wr_row         (wr_row),
    .wr_data        (wr_data),
    .wr_priority    (wr_priority),
    .wr_grant       (wr_grant),
    .bank_cmd_valid (bank_cmd_valid),
    .bank_cmd_write (bank_cmd_write),
    .bank_cmd_row   (bank_cmd_row),
    .bank_cmd_wdata (bank_cmd_wdata),
    .bank_cmd_port  (bank_cmd_port),
    .bank_rd_valid  (bank_rd_valid),
    .bank_rd_port   (bank_rd_port),
    .bank_rd_data   (bank_rd_data),
    .land_valid     (land_valid),
    .land_data      (land_data)
  );

  // LOG BANKS
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    sre_log_bank u_log_bank (
      .clk       (core_clk),
      .scan_en     (scan_en),
      .rst       (core_rst),
      .cmd_valid (bank_cmd_valid[b]),
      .cmd_write (bank_cmd_write[b]),
      .cmd_row   (bank_cmd_row[b]),
      .cmd_wdata (bank_cmd_wdata[b]),
      .cmd_port  (bank_cmd_port[b]),
      .rd_valid  (bank_rd_valid[b]),
      .rd_port   (bank_rd_port[b]),
      .rd_data   (bank_rd_data[b])
    );
  end

  // PORT SLICES
  logic [PORTS-1:0] ne_q;
  logic [PORTS-1:0] ne2_q;
  logic [PORTS-1:0] advance_q;

  for (genvar p = 0; p < PORTS; p++) begin : g_port
    logic        rb_valid;
    logic [63:0] rb_data;
    logic        rb_pop;
    logic        entry_valid;
    logic [3:0]  entry_hold;
    logic [63:0] entry_vector;
    logic        entry_ready;
    logic        flush_busy;

    sre_fetch #(
      .RETURN_DEPTH (RETURN_DEPTH),
      .PORT         (p)
    ) u_fetch (
      .clk         (core_clk),
      .scan_en     (scan_en),
      .rst         (core_rst),
      .restart     (restart[p]),
      .restart_ptr (restart_ptr),
      .write_ptr   (write_ptr[p]),
      .read_ptr    (read_ptr[p]),
      .free_ptr    (free_ptr[p]),
      .busy        (flush_busy),
      .req_valid   (req_valid[p]),
      .req_bank    (req_bank[p]),
      .req_row     (req_row[p]),
      .req_grant   (req_grant[p]),
      .land_valid  (land_valid[p]),
      .land_data   (land_data[p]),
      .rb_valid    (rb_valid),
      .rb_data     (rb_data),
      .rb_pop      (rb_pop)
    );

    sre_decompressor u_decompressor (
      .clk          (core_clk),
      .scan_en     (scan_en),
      .rst          (core_rst),
      .restart      (restart[p]),
      .rb_valid     (rb_valid),
      .rb_data      (rb_data),
      .rb_pop       (rb_pop),
      .entry_valid  (entry_valid),
      .entry_hold   (entry_hold),
      .entry_vector (entry_vector),
      .entry_ready  (entry_ready),
      .format_error (format_error[p])
    );

    sre_skew_buffer u_skew_buffer (
      .clk          (core_clk),
      .scan_en     (scan_en),
      .rst          (core_rst),
      .quiesce      (core_quiesce),
      .restart      (restart[p]),
      .entry_valid  (entry_valid),
      .entry_hold   (entry_hold),
      .entry_vector (entry_vector),
      .entry_ready  (entry_ready),
      .advance_q    (advance_q[p]),
      .ne_q         (ne_q[p]),
      .ne2_q        (ne2_q[p]),
      .level        (skew_level[p]),
      .replay_valid (replay_valid[p]),
      .replay_data  (replay_data[64*p +: 64])
    );

    assign port_busy[p] = flush_busy;
  end

  // RELEASE
  sre_release u_release (
    .clk          (core_clk),
    .rst          (core_rst),
    .replay_ready (replay_ready),
    .ne_q         (ne_q),
    .ne2_q        (ne2_q),
    .port_group   (port_group),
    .group_run    (group_run),
    .advance_q    (advance_q)
  );

  // SCAN
  // Chains are stitched after placement; the outputs stay tied until then.
  assign scan_out = '0;

endmodule
