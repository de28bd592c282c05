// ============================================================================
// oqa_top.sv : Botein-OQA top level
// ============================================================================

module oqa_top
  import oqa_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       pclk,
  input  logic                       presetn,

  // pipe reports
  input  logic [PIPES-1:0]           pipe_valid,
  output logic [PIPES-1:0]           pipe_ready,
  input  logic [PIPES*SLOT_W-1:0]    pipe_slot,
  input  logic [PIPES*MASK_W-1:0]    pipe_mask,
  input  logic [PIPES*MARKER_W-1:0]  pipe_marker,

  // query commands
  input  logic                       cmd_valid,
  output logic                       cmd_ready,
  input  logic [1:0]                 cmd_op,
  input  logic [SLOT_W-1:0]          cmd_slot,
  input  logic [ADDR_W-1:0]          cmd_addr,

  // AXI4 write master
  output logic                       axi_awvalid,
  input  logic                       axi_awready,
  output logic [ADDR_W-1:0]          axi_awaddr,
  output logic [3:0]                 axi_awid,
  output logic [7:0]                 axi_awlen,
  output logic [2:0]                 axi_awsize,
  output logic [1:0]                 axi_awburst,
  output logic                       axi_awlock,
  output logic [3:0]                 axi_awcache,
  output logic [2:0]                 axi_awprot,
  output logic [3:0]                 axi_awqos,
  output logic                       axi_wvalid,
  input  logic                       axi_wready,
  output logic [63:0]                axi_wdata,
  output logic [7:0]                 axi_wstrb,
  output logic                       axi_wlast,
  input  logic                       axi_bvalid,
  output logic                       axi_bready,
  input  logic [3:0]                 axi_bid,
  input  logic [1:0]                 axi_bresp,

  // APB register port
  input  logic                       apb_psel,
  input  logic                       apb_penable,
  input  logic                       apb_pwrite,
  input  logic [11:0]                apb_paddr,
  input  logic [31:0]                apb_pwdata,
  output logic [31:0]                apb_prdata,
  output logic                       apb_pready,
  output logic                       apb_pslverr,
  output logic                       apb_irq,

  // test
  input  logic                       scan_en,
  input  logic                       test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [23:0]                scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [23:0]                scan_out
);

  // scan outputs of the partitions
  logic [19:0] partition_scan_out;
  logic [19:0] scan_out_stage;
  logic [19:0] scan_in_stage;

  localparam int PART_LINK_W = SLOT_W + PART_W;
  localparam int CMD_LINK_W  = 2 + SLOT_W + ADDR_W;

  // ==========================================================================
  // Reset chains
  // ==========================================================================

             logic core_reset_sync_n;
             logic rst_q1;
             logic rst_q2;
             logic top_logic_reset;
             logic top_port_reset;
  (* keep *) logic slice0_rst_n;
  (* keep *) logic slice1_rst_n;
  (* keep *) logic slice2_rst_n;
  (* keep *) logic slice3_rst_n;
  (* keep *) logic merge_rst_n;
             logic apb_reset_sync_n;
             logic prst_q1;
             logic prst_q2;
             logic apb_reset;

  oqa_reset_sync u_core_reset_sync (
    .clk         (clk),
    .reset_n_in  (rst_n),
    .test_mode   (test_mode),
    .reset_n_out (core_reset_sync_n)
  );

  // The synchronizer output falls asynchronously, so two plain stages follow
  // it before any flop uses it as a synchronous reset.
  always_ff @(posedge clk) begin
    rst_q1 <= core_reset_sync_n;
    rst_q2 <= rst_q1;
  end

  oqa_level_reset u_level_reset (
    .clk         (clk),
    .reset_n_in  (rst_q2),
    .logic_reset (top_logic_reset),
    .port_reset  (top_port_reset)
  );

  // One station flop per partition, placed beside its clock pin. They carry
  // equal values, so they are kept to stop synthesis from joining them.
  always_ff @(posedge clk) begin
    slice0_rst_n <= rst_q2;
    slice1_rst_n <= rst_q2;
    slice2_rst_n <= rst_q2;
    slice3_rst_n <= rst_q2;
    merge_rst_n  <= rst_q2;
  end

  oqa_reset_sync u_apb_reset_sync (
    .clk         (pclk),
    .reset_n_in  (presetn),
    .test_mode   (test_mode),
    .reset_n_out (apb_reset_sync_n)
  );

  always_ff @(posedge pclk) begin
    prst_q1 <= apb_reset_sync_n;
    prst_q2 <= prst_q1;
  end

  assign apb_reset = !prst_q2;

  // ==========================================================================
  // Slices
  // ==========================================================================

  logic [SLICES-1:0]             slice_part_valid;
  logic [SLICES-1:0]             slice_part_ready;
  logic [SLOT_W-1:0]             slice_part_slot  [SLICES];
  logic [PART_W-1:0]             slice_part_count [SLICES];
  logic [SLICES*3-1:0]           slice_err_valid;
  logic [SLICES*9-1:0]           slice_err_pipe;
  logic [SLICES*21-1:0]          slice_err_slot;

  oqa_slice u_slice0 (
    .clk         (clk),
    .rst_n       (slice0_rst_n),
    .pipe_valid  (pipe_valid[0*PIPES_PER_SLICE +: PIPES_PER_SLICE]),
    .pipe_ready  (pipe_ready[0*PIPES_PER_SLICE +: PIPES_PER_SLICE]),
    .pipe_slot   (pipe_slot[0*PIPES_PER_SLICE*SLOT_W +: PIPES_PER_SLICE*SLOT_W]),
    .pipe_mask   (pipe_mask[0*PIPES_PER_SLICE*MASK_W +: PIPES_PER_SLICE*MASK_W]),
    .pipe_marker (pipe_marker[0*PIPES_PER_SLICE*MARKER_W +: PIPES_PER_SLICE*MARKER_W]),
    .part_valid  (slice_part_valid[0]),
    .part_ready  (slice_part_ready[0]),
    .part_slot   (slice_part_slot[0]),
    .part_count  (slice_part_count[0]),
    .err_valid   (slice_err_valid[0*3 +: 3]),
    .err_pipe    (slice_err_pipe[0*9 +: 9]),
    .err_slot    (slice_err_slot[0*21 +: 21]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in_stage[3:0]),
    .scan_out    (partition_scan_out[3:0])
  );

  oqa_slice u_slice1 (
    .clk         (clk),
    .rst_n       (slice1_rst_n),
    .pipe_valid  (pipe_valid[1*PIPES_PER_SLICE +: PIPES_PER_SLICE]),
    .pipe_ready  (pipe_ready[1*PIPES_PER_SLICE +: PIPES_PER_SLICE]),
    .pipe_slot   (pipe_slot[1*PIPES_PER_SLICE*SLOT_W +: PIPES_PER_SLICE*SLOT_W]),
    .pipe_mask   (pipe_mask[1*PIPES_PER_SLICE*MASK_W +: PIPES_PER_SLICE*MASK_W]),
    .pipe_marker (pipe_marker[1*PIPES_PER_SLICE*MARKER_W +: PIPES_PER_SLICE*MARKER_W]),
    .part_valid  (slice_part_valid[1]),
    .part_ready  (slice_part_ready[1]),
    .part_slot   (slice_part_slot[1]),
    .part_count  (slice_part_count[1]),
    .err_valid   (slice_err_valid[1*3 +: 3]),
    .err_pipe    (slice_err_pipe[1*9 +: 9]),
    .err_slot    (slice_err_slot[1*21 +: 21]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in_stage[7:4]),
    .scan_out    (partition_scan_out[7:4])
  );

  oqa_slice u_slice2 (
    .clk         (clk),
    .rst_n       (slice2_rst_n),
    .pipe_valid  (pipe_valid[2*PIPES_PER_SLICE +: PIPES_PER_SLICE]),
    .pipe_ready  (pipe_ready[2*PIPES_PER_SLICE +: PIPES_PER_SLICE]),
    .pipe_slot   (pipe_slot[2*PIPES_PER_SLICE*SLOT_W +: PIPES_PER_SLICE*SLOT_W]),
    .pipe_mask   (pipe_mask[2*PIPES_PER_SLICE*MASK_W +: PIPES_PER_SLICE*MASK_W]),
    .pipe_marker (pipe_marker[2*PIPES_PER_SLICE*MARKER_W +: PIPES_PER_SLICE*MARKER_W]),
    .part_valid  (slice_part_valid[2]),
    .part_ready  (slice_part_ready[2]),
    .part_slot   (slice_part_slot[2]),
    .part_count  (slice_part_count[2]),
    .err_valid   (slice_err_valid[2*3 +: 3]),
    .err_pipe    (slice_err_pipe[2*9 +: 9]),
    .err_slot    (slice_err_slot[2*21 +: 21]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in_stage[11:8]),
    .scan_out    (partition_scan_out[11:8])
  );

  oqa_slice u_slice3 (
    .clk         (clk),
    .rst_n       (slice3_rst_n),
    .pipe_valid  (pipe_valid[3*PIPES_PER_SLICE +: PIPES_PER_SLICE]),
    .pipe_ready  (pipe_ready[3*PIPES_PER_SLICE +: PIPES_PER_SLICE]),
    .pipe_slot   (pipe_slot[3*PIPES_PER_SLICE*SLOT_W +: PIPES_PER_SLICE*SLOT_W]),
    .pipe_mask   (pipe_mask[3*PIPES_PER_SLICE*MASK_W +: PIPES_PER_SLICE*MASK_W]),
    .pipe_marker (pipe_marker[3*PIPES_PER_SLICE*MARKER_W +: PIPES_PER_SLICE*MARKER_W]),
    .part_valid  (slice_part_valid[3]),
    .part_ready  (slice_part_ready[3]),
    .part_slot   (slice_part_slot[3]),
    .part_count  (slice_part_count[3]),
    .err_valid   (slice_err_valid[3*3 +: 3]),
    .err_pipe    (slice_err_pipe[3*9 +: 9]),
    .err_slot    (slice_err_slot[3*21 +: 21]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in_stage[15:12]),
    .scan_out    (partition_scan_out[15:12])
  );

  // ==========================================================================
  // Slice to merge stations
  // ==========================================================================

  logic [SLICES-1:0]             merge_part_valid;
  logic [SLICES-1:0]             merge_part_ready;
  logic [SLICES*SLOT_W-1:0]      merge_part_slot;
  logic [SLICES*PART_W-1:0]      merge_part_count;

  for (genvar s = 0; s < SLICES; s++) begin : g_part_link
    oqa_station #(
      .WIDTH (PART_LINK_W)
    ) u_station (
      .clk         (clk),
      .logic_reset (top_logic_reset),
      .port_reset  (top_port_reset),
      .in_valid    (slice_part_valid[s]),
      .in_ready    (slice_part_ready[s]),
      .in_data     ({slice_part_slot[s], slice_part_count[s]}),
      .out_valid   (merge_part_valid[s]),
      .out_ready   (merge_part_ready[s]),
      .out_data    ({merge_part_slot[SLOT_W*s +: SLOT_W], merge_part_count[PART_W*s +: PART_W]})
    );
  end

  // ==========================================================================
  // Command input station
  // ==========================================================================

  logic                          merge_cmd_valid;
  logic                          merge_cmd_ready;
  logic [1:0]                    merge_cmd_op;
  logic [SLOT_W-1:0]             merge_cmd_slot;
  logic [ADDR_W-1:0]             merge_cmd_addr;

  oqa_station #(
    .WIDTH (CMD_LINK_W)
  ) u_cmd_station (
    .clk         (clk),
    .logic_reset (top_logic_reset),
    .port_reset  (top_port_reset),
    .in_valid    (cmd_valid),
    .in_ready    (cmd_ready),
    .in_data     ({cmd_op, cmd_slot, cmd_addr}),
    .out_valid   (merge_cmd_valid),
    .out_ready   (merge_cmd_ready),
    .out_data    ({merge_cmd_op, merge_cmd_slot, merge_cmd_addr})
  );

  // ==========================================================================
  // Merge
  // ==========================================================================

  logic [3:0]                    cfg_awid;
  logic [3:0]                    cfg_awcache;
  logic [2:0]                    cfg_awprot;
  logic [3:0]                    cfg_awqos;
  logic [MERGE_ERR_KINDS-1:0]    merge_err_valid;
  logic [MERGE_ERR_KINDS*7-1:0]  merge_err_slot;
  logic                          merge_result;
  logic [7:0]                    merge_inflight;
  logic [3:0]                    merge_outstanding;

  oqa_merge u_merge (
    .clk             (clk),
    .rst_n           (merge_rst_n),
    .part_valid      (merge_part_valid),
    .part_ready      (merge_part_ready),
    .part_slot       (merge_part_slot),
    .part_count      (merge_part_count),
    .cmd_valid       (merge_cmd_valid),
    .cmd_ready       (merge_cmd_ready),
    .cmd_op          (merge_cmd_op),
    .cmd_slot        (merge_cmd_slot),
    .cmd_addr        (merge_cmd_addr),
    .axi_awvalid     (axi_awvalid),
    .axi_awready     (axi_awready),
    .axi_awaddr      (axi_awaddr),
    .axi_awid        (axi_awid),
    .axi_awlen       (axi_awlen),
    .axi_awsize      (axi_awsize),
    .axi_awburst     (axi_awburst),
    .axi_awlock      (axi_awlock),
    .axi_awcache     (axi_awcache),
    .axi_awprot      (axi_awprot),
    .axi_awqos       (axi_awqos),
    .axi_wvalid      (axi_wvalid),
    .axi_wready      (axi_wready),
    .axi_wdata       (axi_wdata),
    .axi_wstrb       (axi_wstrb),
    .axi_wlast       (axi_wlast),
    .axi_bvalid      (axi_bvalid),
    .axi_bready      (axi_bready),
    .axi_bid         (axi_bid),
    .axi_bresp       (axi_bresp),
    .cfg_awid        (cfg_awid),
    .cfg_awcache     (cfg_awcache),
    .cfg_awprot      (cfg_awprot),
    .cfg_awqos       (cfg_awqos),
    .sts_err_valid   (merge_err_valid),
    .sts_err_slot    (merge_err_slot),
    .sts_result      (merge_result),
    .sts_inflight    (merge_inflight),
    .sts_outstanding (merge_outstanding),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in_stage[19:16]),
    .scan_out        (partition_scan_out[19:16])
  );

  // ==========================================================================
  // Status stages
  // ==========================================================================

  logic [SLICES*3-1:0]           slice_err_valid_q;
  logic [SLICES*9-1:0]           slice_err_pipe_q;
  logic [SLICES*21-1:0]          slice_err_slot_q;
  logic [MERGE_ERR_KINDS-1:0]    merge_err_valid_q;
  logic [MERGE_ERR_KINDS*7-1:0]  merge_err_slot_q;
  logic                          merge_result_q;
  logic [7:0]                    merge_inflight_q;
  logic [3:0]                    merge_outstanding_q;

  always_ff @(posedge clk) begin
    if (top_logic_reset) begin
      slice_err_valid_q <= '0;
      merge_err_valid_q <= '0;
      merge_result_q    <= 1'b0;
    end else begin
      slice_err_valid_q <= slice_err_valid;
      merge_err_valid_q <= merge_err_valid;
      merge_result_q    <= merge_result;
    end
  end

  always_ff @(posedge clk) begin
    slice_err_pipe_q    <= slice_err_pipe;
    slice_err_slot_q    <= slice_err_slot;
    merge_err_slot_q    <= merge_err_slot;
    merge_inflight_q    <= merge_inflight;
    merge_outstanding_q <= merge_outstanding;
  end

  // ==========================================================================
  // APB bridge and register file
  // ==========================================================================

  logic                          access_valid;
  logic                          access_write;
  logic [11:0]                   access_address;
  logic [31:0]                   access_write_data;
  logic [31:0]                   access_read_data;

  oqa_apb_bridge u_apb_bridge (
    .pclk              (pclk),
    .apb_reset         (apb_reset),
    .apb_psel          (apb_psel),
    .apb_penable       (apb_penable),
    .apb_pwrite        (apb_pwrite),
    .apb_paddr         (apb_paddr),
    .apb_pwdata        (apb_pwdata),
    .apb_prdata        (apb_prdata),
    .apb_pready        (apb_pready),
    .apb_pslverr       (apb_pslverr),
    .clk               (clk),
    .core_logic_reset  (top_logic_reset),
    .core_port_reset   (top_port_reset),
    .access_valid      (access_valid),
    .access_write      (access_write),
    .access_address    (access_address),
    .access_write_data (access_write_data),
    .access_read_data  (access_read_data)
  );

  oqa_regfile u_regfile (
    .clk                (clk),
    .reset              (top_logic_reset),
    .access_valid       (access_valid),
    .access_write       (access_write),
    .access_address     (access_address),
    .access_write_data  (access_write_data),
    .access_read_data   (access_read_data),
    .slice_err_valid    (slice_err_valid_q),
    .slice_err_pipe     (slice_err_pipe_q),
    .slice_err_slot     (slice_err_slot_q),
    .merge_err_valid    (merge_err_valid_q),
    .merge_err_slot     (merge_err_slot_q),
    .result_written     (merge_result_q),
    .slots_in_flight    (merge_inflight_q),
    .writes_outstanding (merge_outstanding_q),
    .cfg_awid           (cfg_awid),
    .cfg_awcache        (cfg_awcache),
    .cfg_awprot         (cfg_awprot),
    .cfg_awqos          (cfg_awqos),
    .pclk               (pclk),
    .apb_reset          (apb_reset),
    .apb_irq            (apb_irq)
  );

  // ==========================================================================
  // Top scan chains
  // ==========================================================================

  // The top's own chains are stitched after placement, so their outputs are
  // held low here and scan_in[23:20] is left open.
  assign scan_out[23:20] = 4'b0000;

  // Partition chains start and end up to the die's width away from the west
  // pins, so each enters and leaves through plain flops of its own. The two
  // flops add two bits to the chain and belong to no chain.
  always_ff @(posedge clk) begin
    scan_in_stage  <= scan_in[19:0];
    scan_out_stage <= partition_scan_out;
  end

  assign scan_out[19:0] = scan_out_stage;

endmodule
