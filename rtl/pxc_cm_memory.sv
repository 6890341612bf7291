// ============================================================================
// pxc_cm_memory.sv : connection memory macro with its stations
// ============================================================================

module pxc_cm_memory
  import pxc_pkg::*;
(
  input  logic                       clk,
  input  logic                       chip_enable,
  input  logic                       write_enable,
  input  logic [CM_ADDRESS_BITS-1:0] address,
  input  cm_word_t                   write_data,
  output cm_word_t                   read_data
);

  logic                       enable_pin;
  logic                       write_pin;
  logic [CM_ADDRESS_BITS-1:0] address_pin;
  logic                       read_valid;
  cm_word_t                   macro_data;

  // Input station at the pins
  // write_data comes from a register shared by both macros, which are never
  // written with different words in one cycle.
  always_ff @(posedge clk) begin
    enable_pin  <= chip_enable;
    write_pin   <= write_enable;
    address_pin <= address;
  end

  fakeram7_64x256 u_macro (
    .clk     (clk),
    .ce_in   (enable_pin),
    .we_in   (write_pin),
    .addr_in (address_pin),
    .wd_in   (write_data),
    .rd_out  (macro_data)
  );

  // Output station beside the pins
  always_ff @(posedge clk) begin
    read_valid <= enable_pin && !write_pin;
    if (read_valid) begin
      read_data <= macro_data;
    end
  end

endmodule
