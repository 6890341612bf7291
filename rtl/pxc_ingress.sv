// ============================================================================
// pxc_ingress.sv : ingress registers for lanes and strobes
// ============================================================================

module pxc_ingress
  import pxc_pkg::*;
(
  input  logic                        clk,
  input  logic [LANES-1:0][WIDTH-1:0] in_data,
  input  logic                        in_fs,
  input  logic                        in_mfs,
  output logic [LANES-1:0][WIDTH-1:0] ing_data,
  output logic                        ing_fs,
  output logic                        ing_mfs
);

  always_ff @(posedge clk) begin
    ing_data <= in_data;
    ing_fs   <= in_fs;
    ing_mfs  <= in_mfs;
  end

endmodule
