// ============================================================================
// pxc_ts_memory.sv : middle memory with its read register
// ============================================================================

module pxc_ts_memory
  import pxc_pkg::*;
(
  input  logic                       clk,
  input  logic [TS_ADDRESS_BITS-1:0] write_address,
  input  logic [WIDTH-1:0]           write_data,
  input  logic [TS_ADDRESS_BITS-1:0] read_address,
  output logic [WIDTH-1:0]           read_data
);

  logic [WIDTH-1:0] macro_data;

  // Both ports run in every cycle on opposite pages, so the enables and
  // the bit mask are tied on.
  fakeregfile_128x64 u_macro (
    .wclk      (clk),
    .rclk      (clk),
    .wen_in    (1'b1),
    .ren_in    (1'b1),
    .waddr_in  (write_address),
    .raddr_in  (read_address),
    .wdata_in  (write_data),
    .wmask_in  ({WIDTH{1'b1}}),
    .rdata_out (macro_data)
  );

  // RD station
  always_ff @(posedge clk) begin
    read_data <= macro_data;
  end

endmodule
