// ============================================================================
// oqa_xcheck_merge_tb.sv : four-state reset and traffic check of oqa_merge
// ============================================================================

module oqa_xcheck_merge_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import oqa_pkg::*;
  import oqa_xcheck_pkg::*;

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam real    CLK_PERIOD_NS = 0.7407;
  localparam int     RESET_CYCLES  = 16;
  localparam longint CYCLE_LIMIT   = 3000;

  localparam int USES = 3;

  localparam logic [15:0]       CONFIG_VALUE = 16'h2157;
  localparam logic [SLOT_W-1:0] QUERY_SLOT [USES] = '{7'd3, 7'd5, 7'd9};
  localparam logic [1:0]        QUERY_OP   [USES] = '{OP_BEGIN_COUNT, OP_BEGIN_PREDICATE, OP_BEGIN_COUNT};
  localparam logic [ADDR_W-1:0] QUERY_ADDR [USES] = '{48'h0000_0000_1000, 48'h0000_0000_2008, 48'h0000_0000_3010};

  // ==========================================================================
  // Clock and design under test
  // ==========================================================================

  logic clk = 1'b0;

  port_checker clk_check = new("clk");

  initial forever #(CLK_PERIOD_NS / 2.0) clk = !clk;

  always @(posedge clk) clk_check.edge_seen();

  // The partition reset comes from a top station flop, so it is driven
  // synchronously here.
  logic                             rst_n = 1'b0;

  logic [SLICES-1:0]                part_valid;
  logic [SLICES-1:0]                part_ready;
  logic [SLICES*SLOT_W-1:0]         part_slot;
  logic [SLICES*PART_W-1:0]         part_count;

  logic                             cmd_valid = 1'b0;
  logic                             cmd_ready;
  logic [1:0]                       cmd_op    = 'x;
  logic [SLOT_W-1:0]                cmd_slot  = 'x;
  logic [ADDR_W-1:0]                cmd_addr  = 'x;

  logic                             axi_awvalid;
  logic                             axi_awready;
  logic [ADDR_W-1:0]                axi_awaddr;
  logic [3:0]                       axi_awid;
  logic [7:0]                       axi_awlen;
  logic [2:0]                       axi_awsize;
  logic [1:0]                       axi_awburst;
  logic                             axi_awlock;
  logic [3:0]                       axi_awcache;
  logic [2:0]                       axi_awprot;
  logic [3:0]                       axi_awqos;
  logic                             axi_wvalid;
  logic                             axi_wready;
  logic [63:0]                      axi_wdata;
  logic [7:0]                       axi_wstrb;
  logic                             axi_wlast;
  logic                             axi_bvalid;
  logic                             axi_bready;
  logic [3:0]                       axi_bid;
  logic [1:0]                       axi_bresp;

  logic [3:0]                       cfg_awid    = CONFIG_VALUE[3:0];
  logic [3:0]                       cfg_awcache = CONFIG_VALUE[7:4];
  logic [2:0]                       cfg_awprot  = CONFIG_VALUE[10:8];
  logic [3:0]                       cfg_awqos   = CONFIG_VALUE[15:12];
  logic [MERGE_ERR_KINDS-1:0]       sts_err_valid;
  logic [MERGE_ERR_KINDS*SLOT_W-1:0] sts_err_slot;
  logic                             sts_result;
  logic [7:0]                       sts_inflight;
  logic [3:0]                       sts_outstanding;

  logic                             scan_en   = 1'b0;
  logic                             test_mode = 1'b0;
  logic [3:0]                       scan_in   = 'x;
  logic [3:0]                       scan_out;

  oqa_merge u_dut (.*);

  oqa_xcheck_axi u_axi (
    .clk             (clk),
    .active          (rst_n),
    .expected_config (CONFIG_VALUE),
    .*
  );

  // ==========================================================================
  // Unknown start state
  // ==========================================================================

  initial begin
    #0.001;
    for (int entry = 0; entry < SLOTS; entry++) begin
      u_dut.u_accumulator.u_store.u_macro.mem[entry] = 'x;
      u_dut.u_command.u_table.u_macro.mem[entry]     = 'x;
    end
    u_dut.u_accumulator.u_store.u_macro.rdata_out = 'x;
    u_dut.u_command.u_table.u_macro.rd_out        = 'x;
  end

  initial begin
    #0.002;
    if (!$isunknown(u_dut.u_writer.in_flight) || !$isunknown(u_dut.u_command.u_table.u_macro.mem[0])) begin
      $error("the design does not start from unknown flops and memories");
    end
  end

  // ==========================================================================
  // Output checks
  // ==========================================================================

  // The port ready flops are reset from the first edge of a low rst_n and
  // the logic from the second, so checks start one edge after each. Ready
  // rises at the third edge after release.
  bit          traffic_started = 1'b0;
  int unsigned result_pulses   = 0;

  always @(negedge clk) begin
    longint edge_number;
    longint after;

    edge_number = clk_check.cycle;
    after       = clk_check.since_release();

    clk_check.known("scan_out", scan_out);
    if (edge_number >= 2) begin
      clk_check.known("part_ready", part_ready);
      clk_check.known("cmd_ready", cmd_ready);
      clk_check.known("axi_bready", axi_bready);
    end
    if (edge_number >= 3) begin
      clk_check.known("axi_awvalid", axi_awvalid);
      clk_check.known("axi_wvalid", axi_wvalid);
      clk_check.known("sts_err_valid", sts_err_valid);
      clk_check.known("sts_result", sts_result);
      clk_check.known("sts_inflight", sts_inflight);
      clk_check.known("sts_outstanding", sts_outstanding);
      clk_check.equal("sts_err_valid", sts_err_valid, 0);
      result_pulses += sts_result === 1'b1;
    end

    if (!traffic_started) begin
      if (edge_number >= 2 && after <= 2) begin
        clk_check.equal("part_ready", part_ready, 0);
        clk_check.equal("cmd_ready", cmd_ready, 0);
        clk_check.equal("axi_bready", axi_bready, 0);
      end
      if (after >= 3) begin
        clk_check.equal("part_ready", part_ready, {SLICES{1'b1}});
        clk_check.equal("cmd_ready", cmd_ready, 1);
        clk_check.equal("axi_bready", axi_bready, 1);
      end
      if (edge_number >= 3) begin
        clk_check.equal("axi_awvalid", axi_awvalid, 0);
        clk_check.equal("axi_wvalid", axi_wvalid, 0);
        clk_check.equal("sts_result", sts_result, 0);
        clk_check.equal("sts_inflight", sts_inflight, 0);
        clk_check.equal("sts_outstanding", sts_outstanding, 0);
      end
    end

    if (axi_awvalid === 1'b1) begin
      clk_check.known("axi_awaddr", axi_awaddr);
      clk_check.known("axi_awid", axi_awid);
      clk_check.known("axi_awlen", axi_awlen);
      clk_check.known("axi_awsize", axi_awsize);
      clk_check.known("axi_awburst", axi_awburst);
      clk_check.known("axi_awlock", axi_awlock);
      clk_check.known("axi_awcache", axi_awcache);
      clk_check.known("axi_awprot", axi_awprot);
      clk_check.known("axi_awqos", axi_awqos);
    end
    if (axi_wvalid === 1'b1) begin
      clk_check.known("axi_wdata", axi_wdata);
      clk_check.known("axi_wstrb", axi_wstrb);
      clk_check.known("axi_wlast", axi_wlast);
    end
    for (int kind = 0; kind < MERGE_ERR_KINDS; kind++) begin
      if (sts_err_valid[kind] === 1'b1) begin
        clk_check.known($sformatf("sts_err_slot[%0d]", kind), sts_err_slot[kind*SLOT_W +: SLOT_W]);
      end
    end
  end

  // ==========================================================================
  // Slice partials
  // ==========================================================================

  // The predicate query gets empty partials, so its result word is 0.
  logic [PART_W-1:0] partial    [USES][SLICES];
  int unsigned       partial_gap [USES][SLICES];
  logic [63:0]       query_sum  [USES];
  bit                partials_go = 1'b0;
  int unsigned       slices_done = 0;

  initial begin
    for (int query = 0; query < USES; query++) begin
      query_sum[query] = 0;
      for (int slice = 0; slice < SLICES; slice++) begin
        partial[query][slice]     = QUERY_OP[query] == OP_BEGIN_PREDICATE ? '0 : PART_W'($urandom_range(0, 1 << 20));
        partial_gap[query][slice] = $urandom_range(0, 3);
        query_sum[query] += partial[query][slice];
      end
    end
  end

  for (genvar slice = 0; slice < SLICES; slice++) begin : g_slice
    initial begin
      part_valid[slice]                  = 1'b0;
      part_slot[slice*SLOT_W +: SLOT_W]  = 'x;
      part_count[slice*PART_W +: PART_W] = 'x;
      wait (partials_go);
      @(negedge clk);

      for (int query = 0; query < USES; query++) begin
        repeat (partial_gap[query][slice]) @(negedge clk);
        part_valid[slice]                  = 1'b1;
        part_slot[slice*SLOT_W +: SLOT_W]  = QUERY_SLOT[query];
        part_count[slice*PART_W +: PART_W] = partial[query][slice];
        while (part_ready[slice] !== 1'b1) @(negedge clk);
        @(negedge clk);
        part_valid[slice]                  = 1'b0;
        part_slot[slice*SLOT_W +: SLOT_W]  = 'x;
        part_count[slice*PART_W +: PART_W] = 'x;
      end
      slices_done++;
    end
  end

  // ==========================================================================
  // Command port
  // ==========================================================================

  task automatic send_command(input logic [1:0] op, input logic [SLOT_W-1:0] slot,
                              input logic [ADDR_W-1:0] address);
    cmd_valid = 1'b1;
    cmd_op    = op;
    cmd_slot  = slot;
    cmd_addr  = address;
    while (cmd_ready !== 1'b1) @(negedge clk);
    @(negedge clk);
    cmd_valid = 1'b0;
    cmd_op    = 'x;
    cmd_slot  = 'x;
    cmd_addr  = 'x;
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin : run
    int unsigned failures;

    wait (clk_check.cycle >= RESET_CYCLES);
    @(negedge clk);
    rst_n = 1'b1;
    clk_check.release_seen();
    $display("NOTE  %0.3f ns: rst_n released at clk cycle %0d", $realtime, clk_check.cycle);

    wait (clk_check.since_release() >= 6);
    @(negedge clk);
    traffic_started = 1'b1;
    for (int query = 0; query < USES; query++) begin
      send_command(QUERY_OP[query], QUERY_SLOT[query], QUERY_ADDR[query]);
    end
    partials_go = 1'b1;
    wait (slices_done == SLICES && u_axi.b_count == USES);
    repeat (20) @(negedge clk);

    failures = 0;
    if (u_axi.aw_count != USES || u_axi.w_count != USES || result_pulses != USES) begin
      $error("%0d AW and %0d W handshakes, %0d result pulses, %0d expected",
             u_axi.aw_count, u_axi.w_count, result_pulses, USES);
      failures++;
    end
    if (sts_inflight !== 8'd0 || sts_outstanding !== 4'd0) begin
      $error("%0d slots in flight and %0d writes outstanding at the end", sts_inflight, sts_outstanding);
      failures++;
    end
    for (int query = 0; query < USES && query < u_axi.write_data.size() && query < u_axi.write_address.size(); query++) begin
      logic [63:0] wanted;
      wanted = QUERY_OP[query] == OP_BEGIN_PREDICATE ? 64'(query_sum[query] != 0) : query_sum[query];
      if (u_axi.write_address[query] !== QUERY_ADDR[query] || u_axi.write_data[query] !== wanted) begin
        $error("write %0d is %h to %h, %h to %h expected", query, u_axi.write_data[query],
               u_axi.write_address[query], wanted, QUERY_ADDR[query]);
        failures++;
      end else begin
        $display("NOTE  write %0d: %h to %h", query, u_axi.write_data[query], u_axi.write_address[query]);
      end
    end

    failures += clk_check.misses + u_axi.errors;
    $display("NOTE  clk checks %0d, misses %0d", clk_check.checks, clk_check.misses);
    $display("FIGURE cycles %0d", clk_check.cycle);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    wait (clk_check.cycle >= CYCLE_LIMIT);
    $error("watchdog: no end after %0d clk cycles (slices done %0d, writes %0d, responses %0d)",
           CYCLE_LIMIT, slices_done, u_axi.aw_count, u_axi.b_count);
    $display("BENCH FAIL");
    $finish;
  end

endmodule
