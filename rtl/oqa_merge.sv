// ============================================================================
// oqa_merge.sv : merge partition
// ============================================================================

module oqa_merge
  import oqa_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  // slice partials
  input  logic [SLICES-1:0]        part_valid,
  output logic [SLICES-1:0]        part_ready,
  input  logic [SLICES*SLOT_W-1:0] part_slot,
  input  logic [SLICES*PART_W-1:0] part_count,

  // commands
  input  logic                     cmd_valid,
  output logic                     cmd_ready,
  input  logic [1:0]               cmd_op,
  input  logic [SLOT_W-1:0]        cmd_slot,
  input  logic [ADDR_W-1:0]        cmd_addr,

  // AXI4 write address
  output logic                     axi_awvalid,
  input  logic                     axi_awready,
  output logic [ADDR_W-1:0]        axi_awaddr,
  output logic [AXI_ID_W-1:0]      axi_awid,
  output logic [7:0]               axi_awlen,
  output logic [2:0]               axi_awsize,
  output logic [1:0]               axi_awburst,
  output logic                     axi_awlock,
  output logic [3:0]               axi_awcache,
  output logic [2:0]               axi_awprot,
  output logic [3:0]               axi_awqos,

  // AXI4 write data
  output logic                     axi_wvalid,
  input  logic                     axi_wready,
  output logic [WORD_W-1:0]        axi_wdata,
  output logic [7:0]               axi_wstrb,
  output logic                     axi_wlast,

  // AXI4 write response
  input  logic                     axi_bvalid,
  output logic                     axi_bready,
  input  logic [AXI_ID_W-1:0]      axi_bid,
  input  logic [1:0]               axi_bresp,

  // register file
  input  logic [AXI_ID_W-1:0]      cfg_awid,
  input  logic [3:0]               cfg_awcache,
  input  logic [2:0]               cfg_awprot,
  input  logic [3:0]               cfg_awqos,
  output logic [MERGE_ERR_KINDS-1:0]        sts_err_valid,
  output logic [MERGE_ERR_KINDS*SLOT_W-1:0] sts_err_slot,
  output logic                     sts_result,
  output logic [7:0]               sts_inflight,
  output logic [3:0]               sts_outstanding,

  // test
  input  logic                     scan_en,
  input  logic                     test_mode,
  input  logic [3:0]               scan_in,
  output logic [3:0]               scan_out
);

  logic                     logic_reset;
  logic                     port_reset;

  logic                     admit_valid;
  logic [SLOT_W-1:0]        admit_slot;
  logic [1:0]               admit_slice;
  logic [PART_W-1:0]        admit_count;

  logic                     head_valid;
  logic [SLOT_W-1:0]        head_slot;
  logic                     head_complete;
  logic                     head_sum_valid;
  logic                     head_early_loaded;
  logic                     head_failed_loaded;

  logic                     launch;
  logic                     launch_allowed;
  logic                     read_active;
  logic [SLOT_W-1:0]        read_slot;
  logic [SUM_W-1:0]         stored_sum;
  logic [ADDR_W-1:0]        table_address;
  logic                     table_predicate;
  logic                     result_valid;
  logic [ADDR_W-1:0]        result_address;
  logic [WORD_W-1:0]        result_data;

  logic                     push;
  logic [SLOT_W-1:0]        push_slot;

  logic                     early_drop;
  logic                     failed_drop;
  logic                     early_readout;
  logic                     failed_readout;
  logic                     reserved_flag;
  logic                     unaligned_flag;
  logic [SLOT_W-1:0]        command_slot;
  logic                     response_error;
  logic [SLOT_W-1:0]        response_slot;

  // ==========================================================================
  // Reset
  // ==========================================================================

  oqa_level_reset u_level_reset (
    .clk         (clk),
    .reset_n_in  (rst_n),
    .logic_reset (logic_reset),
    .port_reset  (port_reset)
  );

  // ==========================================================================
  // Partials into the merged-count store
  // ==========================================================================

  oqa_part_arbiter u_arbiter (
    .clk         (clk),
    .logic_reset (logic_reset),
    .port_reset  (port_reset),
    .test_mode   (test_mode),
    .part_valid  (part_valid),
    .part_ready  (part_ready),
    .part_slot   (part_slot),
    .part_count  (part_count),
    .hold        (read_active),
    .admit_valid (admit_valid),
    .admit_slot  (admit_slot),
    .admit_slice (admit_slice),
    .admit_count (admit_count)
  );

  oqa_merge_accumulator u_accumulator (
    .clk                (clk),
    .logic_reset        (logic_reset),
    .test_mode          (test_mode),
    .admit_valid        (admit_valid),
    .admit_slot         (admit_slot),
    .admit_slice        (admit_slice),
    .admit_count        (admit_count),
    .readout_read       (read_active),
    .readout_slot       (read_slot),
    .stored_sum         (stored_sum),
    .head_slot          (head_slot),
    .head_complete      (head_complete),
    .head_sum_valid     (head_sum_valid),
    .head_early_loaded  (head_early_loaded),
    .head_failed_loaded (head_failed_loaded),
    .early_drop         (early_drop),
    .failed_drop        (failed_drop)
  );

  // ==========================================================================
  // Commands and begin order
  // ==========================================================================

  oqa_command_unit u_command (
    .clk             (clk),
    .logic_reset     (logic_reset),
    .port_reset      (port_reset),
    .test_mode       (test_mode),
    .cmd_valid       (cmd_valid),
    .cmd_ready       (cmd_ready),
    .cmd_op          (cmd_op),
    .cmd_slot        (cmd_slot),
    .cmd_addr        (cmd_addr),
    .readout_read    (read_active),
    .readout_slot    (read_slot),
    .table_address   (table_address),
    .table_predicate (table_predicate),
    .push            (push),
    .push_slot       (push_slot),
    .reserved_flag   (reserved_flag),
    .unaligned_flag  (unaligned_flag),
    .flag_slot       (command_slot),
    .inflight_count  (sts_inflight)
  );

  oqa_begin_queue u_begin_queue (
    .clk         (clk),
    .logic_reset (logic_reset),
    .test_mode   (test_mode),
    .push        (push),
    .push_slot   (push_slot),
    .pop         (launch),
    .head_valid  (head_valid),
    .head_slot   (head_slot)
  );

  // ==========================================================================
  // Readout and AXI4 write
  // ==========================================================================

  oqa_result_readout u_readout (
    .clk                (clk),
    .logic_reset        (logic_reset),
    .head_valid         (head_valid),
    .head_slot          (head_slot),
    .head_complete      (head_complete),
    .head_sum_valid     (head_sum_valid),
    .head_early_loaded  (head_early_loaded),
    .head_failed_loaded (head_failed_loaded),
    .launch_allowed      (launch_allowed),
    .launch              (launch),
    .read_active        (read_active),
    .read_slot          (read_slot),
    .stored_sum         (stored_sum),
    .table_address      (table_address),
    .table_predicate    (table_predicate),
    .result_valid       (result_valid),
    .result_address     (result_address),
    .result_data        (result_data),
    .early_flag         (early_readout),
    .failed_flag        (failed_readout)
  );

  oqa_axi_writer u_writer (
    .clk            (clk),
    .logic_reset    (logic_reset),
    .port_reset     (port_reset),
    .test_mode      (test_mode),
    .launch          (launch),
    .launch_slot     (head_slot),
    .launch_allowed  (launch_allowed),
    .result_valid   (result_valid),
    .result_address (result_address),
    .result_data    (result_data),
    .cfg_awid       (cfg_awid),
    .cfg_awcache    (cfg_awcache),
    .cfg_awprot     (cfg_awprot),
    .cfg_awqos      (cfg_awqos),
    .axi_awvalid    (axi_awvalid),
    .axi_awready    (axi_awready),
    .axi_awaddr     (axi_awaddr),
    .axi_awid       (axi_awid),
    .axi_awcache    (axi_awcache),
    .axi_awprot     (axi_awprot),
    .axi_awqos      (axi_awqos),
    .axi_wvalid     (axi_wvalid),
    .axi_wready     (axi_wready),
    .axi_wdata      (axi_wdata),
    .axi_bvalid     (axi_bvalid),
    .axi_bready     (axi_bready),
    .axi_bid        (axi_bid),
    .axi_bresp      (axi_bresp),
    .result_sent    (sts_result),
    .response_error (response_error),
    .response_slot  (response_slot),
    .outstanding    (sts_outstanding)
  );

  // Fixed burst fields: one 8-byte beat with every strobe. They leave from
  // flops like every other port of the partition, so each has a timed path.
  always_ff @(posedge clk) begin
    axi_awlen   <= 8'd0;
    axi_awsize  <= 3'd3;
    axi_awburst <= 2'b01;
    axi_awlock  <= 1'b0;
    axi_wstrb   <= 8'hFF;
    axi_wlast   <= 1'b1;
  end

  // ==========================================================================
  // Error status
  // ==========================================================================

  // A partial dropped in the same cycle as a readout flag of the same kind
  // takes the slot field, since the register file keeps one slot per kind.
  always_ff @(posedge clk) begin
    if (logic_reset) begin
      sts_err_valid <= '0;
    end else begin
      sts_err_valid[ERR_RESERVED_OP]   <= reserved_flag;
      sts_err_valid[ERR_UNALIGNED]     <= unaligned_flag;
      sts_err_valid[ERR_EARLY_PARTIAL] <= early_drop || early_readout;
      sts_err_valid[ERR_FAILED_SLOT]   <= failed_drop || failed_readout;
      sts_err_valid[ERR_AXI_RESPONSE]  <= response_error;
    end
  end

  always_ff @(posedge clk) begin
    sts_err_slot[ERR_RESERVED_OP*SLOT_W +: SLOT_W]   <= command_slot;
    sts_err_slot[ERR_UNALIGNED*SLOT_W +: SLOT_W]     <= command_slot;
    sts_err_slot[ERR_EARLY_PARTIAL*SLOT_W +: SLOT_W] <= early_drop ? admit_slot : head_slot;
    sts_err_slot[ERR_FAILED_SLOT*SLOT_W +: SLOT_W]   <= failed_drop ? admit_slot : head_slot;
    sts_err_slot[ERR_AXI_RESPONSE*SLOT_W +: SLOT_W]  <= response_slot;
  end

  // Scan chains are stitched after placement
  assign scan_out = '0;

endmodule
