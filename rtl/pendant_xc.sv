// ============================================================================
// pendant_xc.sv : space-time-space cross-connect slice, top level
// ============================================================================

module pendant_xc
  import pxc_pkg::*;
(
  // Ingress lanes
  input  logic [LANES*WIDTH-1:0] in_data,
  input  logic                   in_fs,
  input  logic                   in_mfs,

  // Egress lanes
  output logic [LANES*WIDTH-1:0] out_data,
  output logic                   out_fs,
  output logic                   out_mfs,

  // Register port
  input  logic                   reg_req,
  input  logic                   reg_we,
  input  logic [11:0]            reg_addr,
  input  logic [31:0]            reg_wdata,
  output logic                   reg_ack,
  output logic [31:0]            reg_rdata,

  // Clocks and resets
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   mgmt_clk,
  input  logic                   mgmt_rst_n,

  // Test
  input  logic                   scan_en,
  input  logic                   scan_mode,
  // The chains are stitched by the flow, which connects scan_in then.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0]            scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [15:0]            scan_out
);

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic core_reset_n;
  logic reset;
  logic mgmt_reset_n;
  logic mgmt_reset;

  pxc_reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_mode (scan_mode),
    .reset_n   (core_reset_n)
  );

  pxc_reset_pipe u_core_reset_pipe (
    .clk     (clk),
    .reset_n (core_reset_n),
    .reset   (reset)
  );

  pxc_reset_sync u_mgmt_reset_sync (
    .clk       (mgmt_clk),
    .rst_n     (mgmt_rst_n),
    .scan_mode (scan_mode),
    .reset_n   (mgmt_reset_n)
  );

  pxc_reset_pipe u_mgmt_reset_pipe (
    .clk     (mgmt_clk),
    .reset_n (mgmt_reset_n),
    .reset   (mgmt_reset)
  );

  assign scan_out = '0;

  // ==========================================================================
  // Data path
  // ==========================================================================

  logic [LANES-1:0][WIDTH-1:0]             ing_data;
  logic                                    ing_fs;
  logic                                    ing_mfs;
  logic [MIDDLES-1:0][LANE_BITS-1:0]       xi_select;
  logic [MIDDLES-1:0][WIDTH-1:0]           xi_data;
  logic [TS_ADDRESS_BITS-1:0]              ts_write_address;
  logic [MIDDLES-1:0][TS_ADDRESS_BITS-1:0] ts_read_address;
  logic [MIDDLES-1:0][WIDTH-1:0]           rd_data;
  logic [LANES-1:0][MIDDLE_BITS-1:0]       xo_select;
  logic                                    egress_on;
  logic                                    egress_fs;
  logic                                    egress_mfs;

  // ING station
  pxc_ingress u_ingress (
    .clk      (clk),
    .in_data  (in_data),
    .in_fs    (in_fs),
    .in_mfs   (in_mfs),
    .ing_data (ing_data),
    .ing_fs   (ing_fs),
    .ing_mfs  (ing_mfs)
  );

  // XI station
  pxc_input_crossbar u_input_crossbar (
    .clk       (clk),
    .ing_data  (ing_data),
    .xi_select (xi_select),
    .xi_data   (xi_data)
  );

  // Middle memories and RD station
  for (genvar middle = 0; middle < MIDDLES; middle++) begin : g_middle
    pxc_ts_memory u_middle (
      .clk           (clk),
      .write_address (ts_write_address),
      .write_data    (xi_data[middle]),
      .read_address  (ts_read_address[middle]),
      .read_data     (rd_data[middle])
    );
  end

  // EGR station
  pxc_output_crossbar u_output_crossbar (
    .clk        (clk),
    .rd_data    (rd_data),
    .xo_select  (xo_select),
    .egress_on  (egress_on),
    .egress_fs  (egress_fs),
    .egress_mfs (egress_mfs),
    .out_data   (out_data),
    .out_fs     (out_fs),
    .out_mfs    (out_mfs)
  );

  // ==========================================================================
  // Timebase
  // ==========================================================================

  logic [SLOT_BITS-1:0]       slot;
  logic [MULTIFRAME_BITS-1:0] multiframe;
  logic [MULTIFRAME_BITS-1:0] multiframe_next;
  logic                       read_page;
  logic                       locked;
  logic                       relocking;
  logic                       relocked;
  logic                       frame_relocked;
  logic                       fs_missing;
  logic                       mfs_missing;
  logic                       decision_point;
  logic                       decision_near;
  logic                       init_done;

  pxc_timebase u_timebase (
    .clk              (clk),
    .reset            (reset),
    .ing_fs           (ing_fs),
    .ing_mfs          (ing_mfs),
    .init_done        (init_done),
    .slot             (slot),
    .multiframe       (multiframe),
    .multiframe_next  (multiframe_next),
    .read_page        (read_page),
    .ts_write_address (ts_write_address),
    .locked           (locked),
    .relocking        (relocking),
    .relocked         (relocked),
    .frame_relocked   (frame_relocked),
    .fs_missing       (fs_missing),
    .mfs_missing      (mfs_missing),
    .decision_point   (decision_point),
    .decision_near    (decision_near),
    .egress_on        (egress_on),
    .egress_fs        (egress_fs),
    .egress_mfs       (egress_mfs)
  );

  // ==========================================================================
  // Connection pages
  // ==========================================================================

  logic                       commit_start;
  logic                       commit_at;
  logic [MULTIFRAME_BITS-1:0] commit_multiframe;
  logic                       pending;
  logic                       active_page;
  logic                       swap_decided;
  logic [MULTIFRAME_BITS-1:0] swap_multiframe;
  logic                       raw_start;
  logic                       raw_write;
  logic                       raw_active;
  logic [CM_ADDRESS_BITS-1:0] raw_address;
  logic [2:0]                 raw_segment;
  logic [31:0]                raw_write_data;
  logic                       raw_done;
  logic [31:0]                raw_read_data;
  logic                       mem_request;
  logic                       mem_write;
  logic                       mem_active;
  logic [CM_ADDRESS_BITS-1:0] mem_address;
  cm_word_t                   mem_write_data;
  logic                       mem_ready;
  logic                       mem_response;
  cm_word_t                   mem_read_data;

  pxc_connection_hub u_connection_hub (
    .clk               (clk),
    .reset             (reset),
    .slot              (slot),
    .read_page         (read_page),
    .decision_point    (decision_point),
    .frame_relocked    (frame_relocked),
    .multiframe_next   (multiframe_next),
    .init_done         (init_done),
    .xi_select         (xi_select),
    .ts_read_address   (ts_read_address),
    .xo_select         (xo_select),
    .commit_start      (commit_start),
    .commit_at         (commit_at),
    .commit_multiframe (commit_multiframe),
    .pending           (pending),
    .active_page       (active_page),
    .swap_decided      (swap_decided),
    .swap_multiframe   (swap_multiframe),
    .raw_start         (raw_start),
    .raw_write         (raw_write),
    .raw_active        (raw_active),
    .raw_address       (raw_address),
    .raw_segment       (raw_segment),
    .raw_write_data    (raw_write_data),
    .raw_done          (raw_done),
    .raw_read_data     (raw_read_data),
    .mem_request       (mem_request),
    .mem_write         (mem_write),
    .mem_active        (mem_active),
    .mem_address       (mem_address),
    .mem_write_data    (mem_write_data),
    .mem_ready         (mem_ready),
    .mem_response      (mem_response),
    .mem_read_data     (mem_read_data)
  );

  // ==========================================================================
  // Rearrangement engine
  // ==========================================================================

  logic                   cmd_start;
  logic [2:0]             cmd_opcode;
  logic [LANE_BITS-1:0]   cmd_in_lane;
  logic [SLOT_BITS-1:0]   cmd_in_slot;
  logic [LANE_BITS-1:0]   cmd_out_lane;
  logic [SLOT_BITS-1:0]   cmd_out_slot;
  logic                   cmd_page;
  logic                   engine_busy;
  logic                   engine_done;
  logic                   result_valid;
  logic [LANE_BITS-1:0]   result_in_lane;
  logic [SLOT_BITS-1:0]   result_in_slot;
  logic [MIDDLE_BITS-1:0] result_middle;
  logic [MOVES_BITS-1:0]  result_moves;
  logic                   error_input_used;
  logic                   error_output_used;

  pxc_engine u_engine (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .cmd_start         (cmd_start),
    .cmd_opcode        (cmd_opcode),
    .cmd_in_lane       (cmd_in_lane),
    .cmd_in_slot       (cmd_in_slot),
    .cmd_out_lane      (cmd_out_lane),
    .cmd_out_slot      (cmd_out_slot),
    .cmd_page          (cmd_page),
    .busy              (engine_busy),
    .done              (engine_done),
    .result_valid      (result_valid),
    .result_in_lane    (result_in_lane),
    .result_in_slot    (result_in_slot),
    .result_middle     (result_middle),
    .result_moves      (result_moves),
    .error_input_used  (error_input_used),
    .error_output_used (error_output_used),
    .mem_request       (mem_request),
    .mem_write         (mem_write),
    .mem_active        (mem_active),
    .mem_address       (mem_address),
    .mem_write_data    (mem_write_data),
    .mem_ready         (mem_ready),
    .mem_response      (mem_response),
    .mem_read_data     (mem_read_data)
  );

  // ==========================================================================
  // Register port
  // ==========================================================================

  logic        request;
  logic        held_write;
  logic [11:0] held_address;
  logic [31:0] held_write_data;
  logic        core_ack;
  logic [31:0] core_read_data;

  pxc_register_block u_register_block (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .request           (request),
    .held_write        (held_write),
    .held_address      (held_address),
    .held_write_data   (held_write_data),
    .core_ack          (core_ack),
    .read_data         (core_read_data),
    .locked            (locked),
    .relocking         (relocking),
    .relocked          (relocked),
    .fs_missing        (fs_missing),
    .mfs_missing       (mfs_missing),
    .multiframe        (multiframe),
    .decision_near     (decision_near),
    .init_done         (init_done),
    .pending           (pending),
    .active_page       (active_page),
    .swap_decided      (swap_decided),
    .swap_multiframe   (swap_multiframe),
    .commit_start      (commit_start),
    .commit_at         (commit_at),
    .commit_multiframe (commit_multiframe),
    .raw_start         (raw_start),
    .raw_write         (raw_write),
    .raw_active        (raw_active),
    .raw_address       (raw_address),
    .raw_segment       (raw_segment),
    .raw_write_data    (raw_write_data),
    .raw_done          (raw_done),
    .raw_read_data     (raw_read_data),
    .cmd_start         (cmd_start),
    .cmd_opcode        (cmd_opcode),
    .cmd_in_lane       (cmd_in_lane),
    .cmd_in_slot       (cmd_in_slot),
    .cmd_out_lane      (cmd_out_lane),
    .cmd_out_slot      (cmd_out_slot),
    .cmd_page          (cmd_page),
    .engine_busy       (engine_busy),
    .engine_done       (engine_done),
    .result_valid      (result_valid),
    .result_in_lane    (result_in_lane),
    .result_in_slot    (result_in_slot),
    .result_middle     (result_middle),
    .result_moves      (result_moves),
    .error_input_used  (error_input_used),
    .error_output_used (error_output_used)
  );

  pxc_mgmt_port u_mgmt_port (
    .clk             (mgmt_clk),
    .reset           (mgmt_reset),
    .reg_req         (reg_req),
    .reg_we          (reg_we),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .request         (request),
    .held_write      (held_write),
    .held_address    (held_address),
    .held_write_data (held_write_data),
    .core_ack        (core_ack),
    .core_read_data  (core_read_data)
  );

endmodule
