// The decompressor beside its mutated copy, with equal outputs required once both have seen the reset.
module decompressor_miter (
  input logic        clk,
  input logic        scan_en,
  input logic        rst,
  input logic        restart,
  input logic        rb_valid,
  input logic [63:0] rb_data,
  input logic        entry_ready
);

  // DESIGNS
  logic        original_pop;
  logic        original_valid;
  logic [3:0]  original_hold;
  logic [63:0] original_vector;
  logic        original_error;
  logic        mutant_pop;
  logic        mutant_valid;
  logic [3:0]  mutant_hold;
  logic [63:0] mutant_vector;
  logic        mutant_error;

  sre_decompressor u_original (
    .clk          (clk),
    .scan_en      (scan_en),
    .rst          (rst),
    .restart      (restart),
    .rb_valid     (rb_valid),
    .rb_data      (rb_data),
    .rb_pop       (original_pop),
    .entry_valid  (original_valid),
    .entry_hold   (original_hold),
    .entry_vector (original_vector),
    .entry_ready  (entry_ready),
    .format_error (original_error)
  );

  sre_decompressor_mutant u_mutant (
    .clk          (clk),
    .scan_en      (scan_en),
    .rst          (rst),
    .restart      (restart),
    .rb_valid     (rb_valid),
    .rb_data      (rb_data),
    .rb_pop       (mutant_pop),
    .entry_valid  (mutant_valid),
    .entry_hold   (mutant_hold),
    .entry_vector (mutant_vector),
    .entry_ready  (entry_ready),
    .format_error (mutant_error)
  );

  // RESET EDGES
  logic [1:0] edges = 2'd0;

  always_ff @(posedge clk) begin
    if (edges != 2'd3) begin
      edges <= edges + 2'd1;
    end
  end

  // POWER-UP STATE
  // Several registers have no reset, entry_hold among them, so both copies
  // must start alike. The common state itself is free.
  always_comb begin
    if (edges == 2'd0) begin
      assume (u_original.window_count == u_mutant.window_count);
      assume (u_original.window == u_mutant.window);
      assume (u_original.record_valid == u_mutant.record_valid);
      assume (u_original.record_cycles == u_mutant.record_cycles);
      assume (u_original.record_mask == u_mutant.record_mask);
      assume (u_original.record_data == u_mutant.record_data);
      assume (u_original.format_error == u_mutant.format_error);
      assume (u_original.entry_valid == u_mutant.entry_valid);
      assume (u_original.entry_hold == u_mutant.entry_hold);
      assume (u_original.entry_vector == u_mutant.entry_vector);
    end
  end

  // RESET, THEN FREE INPUTS
  always_comb begin
    if (edges < 2'd2) begin
      assume (rst);
    end
  end

  // OUTPUTS
  always_comb begin
    if (edges >= 2'd2) begin
      assert (original_pop == mutant_pop);
      assert (original_valid == mutant_valid);
      assert (original_hold == mutant_hold);
      assert (original_vector == mutant_vector);
      assert (original_error == mutant_error);
    end
  end

endmodule
