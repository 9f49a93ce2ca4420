// Harbory-SRE as one cell of its timing model, with every pin brought out to a port of its own name.
module harbory_sre_wrapper (
  core_clk,
  core_rst_n,
  hclk,
  hresetn,
  fill_valid,
  fill_port,
  fill_data,
  fill_ready,
  replay_valid,
  replay_data,
  replay_ready,
  hsel,
  haddr,
  htrans,
  hwrite,
  hsize,
  hwdata,
  hready,
  hreadyout,
  hresp,
  hrdata,
  scan_en,
  test_mode,
  scan_in,
  scan_out
);
  input          core_clk;
  input          core_rst_n;
  input          hclk;
  input          hresetn;
  input          fill_valid;
  input  [2:0]   fill_port;
  input  [127:0] fill_data;
  output         fill_ready;
  output [7:0]   replay_valid;
  output [511:0] replay_data;
  input  [7:0]   replay_ready;
  input          hsel;
  input  [11:0]  haddr;
  input  [1:0]   htrans;
  input          hwrite;
  input  [2:0]   hsize;
  input  [31:0]  hwdata;
  input          hready;
  output         hreadyout;
  output         hresp;
  output [31:0]  hrdata;
  input          scan_en;
  input          test_mode;
  input  [7:0]   scan_in;
  output [7:0]   scan_out;

  harbory_sre u_block (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .hclk         (hclk),
    .hresetn      (hresetn),
    .fill_valid   (fill_valid),
    .fill_port    (fill_port),
    .fill_data    (fill_data),
    .fill_ready   (fill_ready),
    .replay_valid (replay_valid),
    .replay_data  (replay_data),
    .replay_ready (replay_ready),
    .hsel         (hsel),
    .haddr        (haddr),
    .htrans       (htrans),
    .hwrite       (hwrite),
    .hsize        (hsize),
    .hwdata       (hwdata),
    .hready       (hready),
    .hreadyout    (hreadyout),
    .hresp        (hresp),
    .hrdata       (hrdata),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );
endmodule
