// Toggle handshake that carries core-side register accesses between hclk and core_clk.
module sre_cdc (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        fab_req,
  input  logic        fab_write,
  input  logic [7:0]  fab_addr,
  input  logic [31:0] fab_wdata,
  output logic        fab_done,
  output logic        fab_ok,
  output logic [31:0] fab_rdata,
  output logic        fab_core_ready,
  output logic        fab_busy,
  input  logic        core_clk,
  input  logic        core_rst,
  output logic        cmd_valid,
  output logic        cmd_write,
  output logic [7:0]  cmd_addr,
  output logic [31:0] cmd_wdata,
  input  logic        cmd_ok,
  input  logic [31:0] cmd_rdata
);

  // FABRIC HALF
  logic        fab_req_toggle;
  logic        fab_in_reset;
  logic        fab_pending;
  logic [1:0]  fab_settle;       // hclk cycles left before the first command after reset
  logic        fab_cmd_write;
  logic [7:0]  fab_cmd_addr;
  logic [31:0] fab_cmd_wdata;
  logic        fab_ack_toggle;

  // CORE HALF
  logic        core_req_toggle;
  logic        core_req_seen;
  logic        core_fab_in_reset;
  logic        core_ack_toggle;
  logic [2:0]  core_realign;
  logic        core_ready;
  logic        core_resp_ok;
  logic [31:0] core_resp_rdata;

  // FABRIC CONTROL
  always_ff @(posedge hclk) begin
    fab_in_reset <= !hresetn;
    if (!hresetn) begin
      fab_req_toggle <= 1'b0;
      fab_pending <= 1'b0;
      fab_settle <= 2'd3;
    end else begin
      if (fab_settle != 2'd0) begin
        fab_settle <= fab_settle - 2'd1;
      end
      if (fab_req) begin
        fab_req_toggle <= !fab_req_toggle;
        fab_pending <= 1'b1;
      end else if (fab_done) begin
        fab_pending <= 1'b0;
      end
    end
  end

  // FABRIC COMMAND HOLD
  always_ff @(posedge hclk) begin
    if (fab_req) begin
      fab_cmd_write <= fab_write;
      fab_cmd_addr <= fab_addr;
      fab_cmd_wdata <= fab_wdata;
    end
  end

  // CHANNEL CHECK
  always_ff @(posedge hclk) begin
    if (hresetn) begin
      assert (!(fab_req && fab_busy)) else $error("sre_cdc: command issued while the channel is busy");
    end
  end

  // FABRIC SYNCHRONIZERS
  sre_sync u_ack_sync (
    .clk (hclk),
    .d   (core_ack_toggle),
    .q   (fab_ack_toggle)
  );

  sre_sync u_ready_sync (
    .clk (hclk),
    .d   (core_ready),
    .q   (fab_core_ready)
  );

  // FABRIC STATUS
  // A pending command completes only through the acknowledge, never on a drop
  // of core_ready. The core acknowledges with ERROR while it is in reset or
  // realigning, so an access never hangs, and a command issued on a stale
  // core_ready is either executed with OKAY or refused with ERROR, never both.
  assign fab_busy = (fab_settle != 2'd0) || (fab_ack_toggle != fab_req_toggle);
  assign fab_done = fab_pending && (fab_ack_toggle == fab_req_toggle);
  assign fab_ok = core_resp_ok;
  assign fab_rdata = core_resp_rdata;

  // CORE REQUEST
  // The request toggle takes one flop more than the fabric reset flag. A
  // fabric reset changes both at one hclk edge, and the extra flop makes the
  // core see the reset no later than the toggle, so the toggle's return to 0
  // is never taken for a command.
  sre_sync u_req_sync (
    .clk (core_clk),
    .d   (fab_req_toggle),
    .q   (core_req_toggle)
  );

  sre_sync u_fab_reset_sync (
    .clk (core_clk),
    .d   (fab_in_reset),
    .q   (core_fab_in_reset)
  );

  assign cmd_valid = core_ready && !core_rst && !core_fab_in_reset && (core_req_seen != core_ack_toggle);
  assign cmd_write = fab_cmd_write;
  assign cmd_addr = fab_cmd_addr;
  assign cmd_wdata = fab_cmd_wdata;

  // CORE ACKNOWLEDGE
  // The acknowledge follows the request in every cycle and has no reset.
  // Whatever the core does not execute (reset, realignment, fabric reset) is
  // acknowledged with ERROR, so no command is replayed or lost unanswered.
  always_ff @(posedge core_clk) begin
    core_req_seen <= core_req_toggle;
    core_ack_toggle <= core_req_seen;
    if (core_req_seen != core_ack_toggle) begin
      core_resp_ok <= cmd_valid && cmd_ok;
      core_resp_rdata <= cmd_rdata;
    end
  end

  // CORE REALIGNMENT
  // core_ready rises on the fourth cycle after the reset. A request toggled
  // before the reset ended reaches core_req_seen within three cycles, or four
  // after a metastable first stage, so it is still taken as a realignment.
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      core_realign <= 3'd0;
      core_ready <= 1'b0;
    end else begin
      core_realign <= {core_realign[1:0], 1'b1};
      core_ready <= core_realign[2];
    end
  end

endmodule
