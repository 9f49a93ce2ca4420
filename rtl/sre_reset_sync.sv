// Core reset synchronizer with an early quiesce for the output flops.
module sre_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst,
  output logic quiesce
);

  logic reset_sync_first;
  logic reset_sync_second;
  logic reset_follow;

  // SYNCHRONIZER
  // Both synchronizer flops stay out of the scan chains, because the first
  // one samples the asynchronous pin.
  always_ff @(posedge clk) begin
    reset_sync_first <= rst_n_in;
    reset_sync_second <= reset_sync_first;
    reset_follow <= reset_sync_second;
  end

  // OUTPUTS
  assign rst = test_mode ? !rst_n_in : !reset_follow;
  assign quiesce = test_mode ? !rst_n_in : !(reset_sync_second && reset_follow);

endmodule
