// Core-side configuration and status registers, one command per cycle from the crossing.
module sre_core_config (
  input  logic            clk,
  input  logic            rst,
  input  logic            cmd_valid,
  input  logic            cmd_write,
  input  logic [7:0]      cmd_addr,
  input  logic [31:0]     cmd_wdata,
  output logic            cmd_ok,
  output logic [31:0]     cmd_rdata,
  output logic [7:0]      group_run,
  output logic [7:0][2:0] port_group,
  output logic [7:0]      restart,
  output logic [9:0]      restart_ptr,
  input  logic [7:0]      port_busy,
  input  logic [7:0][9:0] write_ptr,
  input  logic [7:0][9:0] read_ptr,
  input  logic [7:0][6:0] skew_level,
  input  logic [7:0]      fill_hold,
  input  logic [7:0]      format_error
);

  localparam int PORTS = 8;

  // Word addresses, haddr[9:2]
  localparam logic [7:0] ADDR_RUN          = 8'h40;
  localparam logic [7:0] ADDR_START        = 8'h41;
  localparam logic [7:0] ADDR_STOP         = 8'h42;
  localparam logic [7:0] ADDR_GROUP        = 8'h43;
  localparam logic [7:0] ADDR_FILL_HOLD    = 8'h44;
  localparam logic [7:0] ADDR_FORMAT_ERROR = 8'h45;
  localparam logic [4:0] ADDR_RING_START   = 5'b01100;
  localparam logic [4:0] ADDR_RING_STATUS  = 5'b01110;

  logic [PORTS-1:0][7:0] ring_start;   // start word bits 8:1

  // DECODE
  logic       hit_run;
  logic       hit_start;
  logic       hit_stop;
  logic       hit_group;
  logic       hit_fill_hold;
  logic       hit_format_error;
  logic       hit_ring_start;
  logic       hit_ring_status;
  logic [2:0] port;

  assign hit_run = cmd_addr == ADDR_RUN;
  assign hit_start = cmd_addr == ADDR_START;
  assign hit_stop = cmd_addr == ADDR_STOP;
  assign hit_group = cmd_addr == ADDR_GROUP;
  assign hit_fill_hold = cmd_addr == ADDR_FILL_HOLD;
  assign hit_format_error = cmd_addr == ADDR_FORMAT_ERROR;
  assign hit_ring_start = cmd_addr[7:3] == ADDR_RING_START;
  assign hit_ring_status = cmd_addr[7:3] == ADDR_RING_STATUS;
  assign port = cmd_addr[2:0];

  // PORTS STOPPED
  logic [PORTS-1:0] port_stopped;

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      port_stopped[p] = !group_run[port_group[p]];
    end
  end

  // GROUP WRITE CHECK
  logic [PORTS-1:0][2:0] new_group;
  logic [PORTS-1:0]      group_blocked;
  logic                  group_allowed;

  assign new_group = cmd_wdata[23:0];

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      group_blocked[p] = (new_group[p] != port_group[p]) &&
                         (!port_stopped[p] || group_run[new_group[p]]);
    end
  end

  assign group_allowed = group_blocked == '0;

  // RING START CHECK
  // The restart pulse itself counts as a restart in progress, because the
  // port raises port_busy only in the cycle after it.
  logic ring_allowed;

  assign ring_allowed = port_stopped[port] && !port_busy[port] && !restart[port];

  // WRITES
  logic write_start;
  logic write_stop;
  logic write_group;
  logic write_ring_start;

  assign write_start = cmd_valid && cmd_write && hit_start;
  assign write_stop = cmd_valid && cmd_write && hit_stop;
  assign write_group = cmd_valid && cmd_write && hit_group && group_allowed;
  assign write_ring_start = cmd_valid && cmd_write && hit_ring_start && ring_allowed;

  // The restart pulse and pointer leave from flops one cycle after the write,
  // because they are broadcast to every port slice.
  always_ff @(posedge clk) begin
    if (rst) begin
      group_run <= '0;
      port_group <= '0;
      ring_start <= '0;
      restart <= '0;
    end else begin
      if (write_start) begin
        group_run <= group_run | cmd_wdata[7:0];
      end
      if (write_stop) begin
        group_run <= group_run & ~cmd_wdata[7:0];
      end
      if (write_group) begin
        port_group <= new_group;
      end
      if (write_ring_start) begin
        ring_start[port] <= cmd_wdata[8:1];
      end
      restart <= write_ring_start ? 8'd1 << port : 8'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (write_ring_start) begin
      restart_ptr <= {1'b0, cmd_wdata[8:1], 1'b0};
    end
  end

  // RESPONSE
  always_comb begin
    if (cmd_write) begin
      cmd_ok = hit_start || hit_stop || (hit_group && group_allowed) || (hit_ring_start && ring_allowed);
    end else begin
      cmd_ok = hit_run || hit_start || hit_stop || hit_group || hit_fill_hold ||
               hit_format_error || hit_ring_start || hit_ring_status;
    end
  end

  assign cmd_rdata = ({32{hit_run}} & {24'd0, group_run}) |
                     ({32{hit_group}} & {8'd0, port_group}) |
                     ({32{hit_fill_hold}} & {24'd0, fill_hold}) |
                     ({32{hit_format_error}} & {24'd0, format_error}) |
                     ({32{hit_ring_start}} & {23'd0, ring_start[port], 1'b0}) |
                     ({32{hit_ring_status}} & {5'd0, skew_level[port], read_ptr[port], write_ptr[port]});

endmodule
