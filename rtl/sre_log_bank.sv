// Log bank: one 256x64 SRAM between its command and read-data registers.
module sre_log_bank (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        rst,

  input  logic        cmd_valid,
  input  logic        cmd_write,
  input  logic [7:0]  cmd_row,
  input  logic [63:0] cmd_wdata,
  input  logic [2:0]  cmd_port,

  output logic        rd_valid,
  output logic [2:0]  rd_port,
  output logic [63:0] rd_data
);

  // COMMAND REGISTER (R1)
  logic        command_valid;
  logic        command_write;
  logic [7:0]  command_row;
  logic [2:0]  command_port;
  logic [63:0] command_wdata;
  logic        wdata_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      command_valid <= 1'b0;
      command_write <= 1'b0;
    end else begin
      command_valid <= cmd_valid;
      command_write <= cmd_write;
    end
  end

  always_ff @(posedge clk) begin
    command_row  <= cmd_row;
    command_port <= cmd_port;
  end

  sre_clock_gate u_wdata_gate (
    .clk         (clk),
    .enable      (cmd_valid && cmd_write),
    .test_enable (scan_en),
    .gated_clk   (wdata_clk)
  );

  always_ff @(posedge wdata_clk) begin
    command_wdata <= cmd_wdata;
  end

  // SRAM (R2)
  // The SRAM clock runs only in cycles with an access, because the macro
  // draws its clock energy on every edge, enabled or not. The read data holds
  // while the clock is stopped.
  logic [63:0] sram_data;
  logic        sram_clk;

  sre_clock_gate u_sram_gate (
    .clk         (clk),
    .enable      (command_valid),
    .test_enable (scan_en),
    .gated_clk   (sram_clk)
  );

  fakeram_256x64 u_sram (
    .rd_out  (sram_data),
    .addr_in (command_row),
    .we_in   (command_write),
    .wd_in   (command_wdata),
    .clk     (sram_clk),
    .ce_in   (command_valid)
  );

  // READ DATA REGISTER (R3)
  logic       read_pending;
  logic [2:0] pending_port;
  logic       read_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pending <= 1'b0;
      rd_valid     <= 1'b0;
    end else begin
      read_pending <= command_valid && !command_write;
      rd_valid     <= read_pending;
    end
  end

  always_ff @(posedge clk) begin
    pending_port <= command_port;
    rd_port      <= pending_port;
  end

  sre_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_pending),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    rd_data <= sram_data;
  end

endmodule
