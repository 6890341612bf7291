// ============================================================================
// pxc_input_crossbar.sv : lane to middle-memory space stage
// ============================================================================

module pxc_input_crossbar
  import pxc_pkg::*;
(
  input  logic                              clk,
  input  logic [LANES-1:0][WIDTH-1:0]       ing_data,
  input  logic [MIDDLES-1:0][LANE_BITS-1:0] xi_select,
  output logic [MIDDLES-1:0][WIDTH-1:0]     xi_data
);

  logic [MIDDLES-1:0][LANES-1:0] source;
  logic [MIDDLES-1:0][WIDTH-1:0] selected;

  // Source decode
  for (genvar middle = 0; middle < MIDDLES; middle++) begin : g_decode
    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
      assign source[middle][lane] = (xi_select[middle] == LANE_BITS'(lane));
    end
  end

  // AND-OR selection
  // Written as one-hot terms because this maps to about a quarter fewer
  // cells than an indexed multiplexer.
  for (genvar middle = 0; middle < MIDDLES; middle++) begin : g_select
    logic [WIDTH-1:0] merged;

    always_comb begin
      merged = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        merged = merged | (ing_data[lane] & {WIDTH{source[middle][lane]}});
      end
    end

    assign selected[middle] = merged;
  end

  // XI station
  always_ff @(posedge clk) begin
    xi_data <= selected;
  end

endmodule
