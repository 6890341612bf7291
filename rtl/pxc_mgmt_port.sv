// ============================================================================
// pxc_mgmt_port.sv : management side of the register handshake
// ============================================================================

module pxc_mgmt_port (
  input  logic        clk,
  input  logic        reset,

  // Register port pins
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // Core side
  output logic        request,
  output logic        held_write,
  output logic [11:0] held_address,
  output logic [31:0] held_write_data,
  input  logic        core_ack,
  input  logic [31:0] core_read_data
);

  logic ack_sync;
  logic forward;

  pxc_sync2 #(.WIDTH(1)) u_ack_sync (
    .clk      (clk),
    .async_in (core_ack),
    .sync_out (ack_sync)
  );

  // A new request goes to the core only after the core has dropped the
  // acknowledge of the last one, so a request is never executed twice.
  assign forward = reg_req && !request && !reg_ack && !ack_sync;

  always_ff @(posedge clk) begin
    if (reset) begin
      request   <= 1'b0;
      reg_ack   <= 1'b0;
      reg_rdata <= '0;
    end else begin
      if (forward) begin
        request <= 1'b1;
      end else if (request && ack_sync) begin
        request   <= 1'b0;
        reg_ack   <= 1'b1;
        reg_rdata <= core_read_data;
      end else if (reg_ack && !reg_req) begin
        reg_ack <= 1'b0;
      end
    end
  end

  // Fields stay put until the next forwarded request
  always_ff @(posedge clk) begin
    if (forward) begin
      held_write      <= reg_we;
      held_address    <= reg_addr;
      held_write_data <= reg_wdata;
    end
  end

endmodule
