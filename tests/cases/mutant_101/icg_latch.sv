// Latch model of the kit's clock-gate cell for the formal proof.
module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic CLK,
  input  logic ENA,
  input  logic SE
);

  // The latch is transparent while CLK is low and takes its value on the
  // solver's own step, so GCLK can only rise with CLK. It powers up closed.
  logic latched_enable = 1'b0;

  always @($global_clock) begin
    if (!CLK) begin
      latched_enable <= ENA | SE;
    end
  end

  assign GCLK = CLK & latched_enable;

endmodule
