// Group release decision for the eight replay ports.
module sre_release (
  input  logic            clk,
  input  logic            rst,
  input  logic [7:0]      replay_ready,
  input  logic [7:0]      ne_q,
  input  logic [7:0]      ne2_q,
  input  logic [7:0][2:0] port_group,
  input  logic [7:0]      group_run,
  output logic [7:0]      advance_q
);

  localparam int PORTS  = 8;
  localparam int GROUPS = 8;

  // SOUTH-EDGE READY
  logic [PORTS-1:0] ready_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q <= '0;
    end else begin
      ready_q <= replay_ready;
    end
  end

  // PORT CONDITION
  // A port advanced by the previous decision has not moved yet, so it needs
  // a second held cycle.
  logic [PORTS-1:0] port_able;

  assign port_able = ready_q & ((advance_q & ne2_q) | (~advance_q & ne_q));

  // GROUP CONDITION
  logic [GROUPS-1:0] group_go;

  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      group_go[group] = group_run[group];
      for (int port = 0; port < PORTS; port++) begin
        group_go[group] = group_go[group] & (port_able[port] | (port_group[port] != 3'(group)));
      end
    end
  end

  // ADVANCE DECISION
  always_ff @(posedge clk) begin
    if (rst) begin
      advance_q <= '0;
    end else begin
      for (int port = 0; port < PORTS; port++) begin
        advance_q[port] <= group_go[port_group[port]];
      end
    end
  end

endmodule
