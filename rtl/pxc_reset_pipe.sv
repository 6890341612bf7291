// ============================================================================
// pxc_reset_pipe.sv : timed active-high reset after the synchronizer
// ============================================================================

module pxc_reset_pipe (
  input  logic clk,
  input  logic reset_n,
  output logic reset
);

  logic first_stage;

  // These flops have no asynchronous clear, so an assertion reaches the
  // logic at a clock edge and is timed like any other path.
  always_ff @(posedge clk) begin
    first_stage <= ~reset_n;
    reset       <= first_stage;
  end

endmodule
