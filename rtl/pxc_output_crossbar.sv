// ============================================================================
// pxc_output_crossbar.sv : middle-memory to lane space stage
// ============================================================================

module pxc_output_crossbar
  import pxc_pkg::*;
(
  input  logic                                clk,
  input  logic [MIDDLES-1:0][WIDTH-1:0]       rd_data,
  input  logic [LANES-1:0][MIDDLE_BITS-1:0]   xo_select,
  input  logic                                egress_on,
  input  logic                                egress_fs,
  input  logic                                egress_mfs,
  output logic [LANES-1:0][WIDTH-1:0]         out_data,
  output logic                                out_fs,
  output logic                                out_mfs
);

  logic [LANES-1:0][MIDDLES-1:0] source;
  logic [LANES-1:0][WIDTH-1:0]   selected;

  // Source decode
  // An idle code matches no middle, so the lane selects nothing and its
  // word is zero without a separate compare.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_decode
    for (genvar middle = 0; middle < MIDDLES; middle++) begin : g_source
      assign source[lane][middle] = egress_on && (xo_select[lane] == MIDDLE_BITS'(middle));
    end
  end

  // AND-OR selection
  for (genvar lane = 0; lane < LANES; lane++) begin : g_select
    logic [WIDTH-1:0] merged;

    always_comb begin
      merged = '0;
      for (int middle = 0; middle < MIDDLES; middle++) begin
        merged = merged | (rd_data[middle] & {WIDTH{source[lane][middle]}});
      end
    end

    assign selected[lane] = merged;
  end

  // EGR station
  always_ff @(posedge clk) begin
    out_data <= selected;
    out_fs   <= egress_fs;
    out_mfs  <= egress_mfs;
  end

endmodule
