// ============================================================================
// oqa_xcheck_tb.sv : four-state reset and traffic check of oqa_top
// ============================================================================

module oqa_xcheck_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import oqa_pkg::*;
  import oqa_xcheck_pkg::*;

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam real    CLK_PERIOD_NS  = 0.7407;
  localparam real    PCLK_PERIOD_NS = 5.0;
  localparam real    PCLK_PHASE_NS  = 1.113;
  localparam real    RESET_NS       = 20.0;
  localparam longint CYCLE_LIMIT    = 6000;

  localparam int USES    = 3;
  localparam int REPORTS = 3;

  localparam logic [31:0] CONFIG_VALUE = 32'h0000_2157;
  localparam logic [31:0] ID_VALUE     = {16'h4F51, 8'(SLICES), 8'(LANES)};

  localparam logic [11:0] ADDR_ID         = 12'h000;
  localparam logic [11:0] ADDR_CONFIG     = 12'h004;
  localparam logic [11:0] ADDR_ERR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_RESULTS    = 12'h00C;
  localparam logic [11:0] ADDR_ACTIVITY   = 12'h010;
  localparam logic [11:0] ADDR_IRQ_ENABLE = 12'h014;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  logic clk  = 1'b0;
  logic pclk = 1'b0;

  port_checker clk_check  = new("clk");
  port_checker pclk_check = new("pclk");

  initial forever #(CLK_PERIOD_NS / 2.0) clk = !clk;

  initial begin
    #(PCLK_PHASE_NS);
    forever #(PCLK_PERIOD_NS / 2.0) pclk = !pclk;
  end

  always @(posedge clk)  clk_check.edge_seen();
  always @(posedge pclk) pclk_check.edge_seen();

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic                      rst_n   = 1'b0;
  logic                      presetn = 1'b0;

  logic [PIPES-1:0]          pipe_valid;
  logic [PIPES-1:0]          pipe_ready;
  logic [PIPES*SLOT_W-1:0]   pipe_slot;
  logic [PIPES*MASK_W-1:0]   pipe_mask;
  logic [PIPES*MARKER_W-1:0] pipe_marker;

  logic                      cmd_valid = 1'b0;
  logic                      cmd_ready;
  logic [1:0]                cmd_op    = 'x;
  logic [SLOT_W-1:0]         cmd_slot  = 'x;
  logic [ADDR_W-1:0]         cmd_addr  = 'x;

  logic                      axi_awvalid;
  logic                      axi_awready;
  logic [ADDR_W-1:0]         axi_awaddr;
  logic [3:0]                axi_awid;
  logic [7:0]                axi_awlen;
  logic [2:0]                axi_awsize;
  logic [1:0]                axi_awburst;
  logic                      axi_awlock;
  logic [3:0]                axi_awcache;
  logic [2:0]                axi_awprot;
  logic [3:0]                axi_awqos;
  logic                      axi_wvalid;
  logic                      axi_wready;
  logic [63:0]               axi_wdata;
  logic [7:0]                axi_wstrb;
  logic                      axi_wlast;
  logic                      axi_bvalid;
  logic                      axi_bready;
  logic [3:0]                axi_bid;
  logic [1:0]                axi_bresp;

  logic                      apb_psel    = 1'b0;
  logic                      apb_penable = 1'b0;
  logic                      apb_pwrite  = 'x;
  logic [11:0]               apb_paddr   = 'x;
  logic [31:0]               apb_pwdata  = 'x;
  logic [31:0]               apb_prdata;
  logic                      apb_pready;
  logic                      apb_pslverr;
  logic                      apb_irq;

  logic                      scan_en   = 1'b0;
  logic                      test_mode = 1'b0;
  logic [23:0]               scan_in   = 'x;
  logic [23:0]               scan_out;

  oqa_top u_dut (.*);

  // ==========================================================================
  // Unknown start state
  // ==========================================================================

  // The memory models load random contents at time 0. They are overwritten
  // with X before the first clock edge, so that every bank, the store and
  // the address table start unknown like the flops.
  `define OQA_XCHECK_1R1W(path) \
    for (int entry = 0; entry < SLOTS; entry++) path.mem[entry] = 'x; \
    path.rdata_out = 'x;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_bank_start
    initial begin
      #0.001;
      `OQA_XCHECK_1R1W(u_dut.u_slice0.g_lane[lane].u_lane.u_bank.u_macro)
      `OQA_XCHECK_1R1W(u_dut.u_slice1.g_lane[lane].u_lane.u_bank.u_macro)
      `OQA_XCHECK_1R1W(u_dut.u_slice2.g_lane[lane].u_lane.u_bank.u_macro)
      `OQA_XCHECK_1R1W(u_dut.u_slice3.g_lane[lane].u_lane.u_bank.u_macro)
    end
  end

  initial begin
    #0.001;
    `OQA_XCHECK_1R1W(u_dut.u_merge.u_accumulator.u_store.u_macro)
    for (int entry = 0; entry < SLOTS; entry++) begin
      u_dut.u_merge.u_command.u_table.u_macro.mem[entry] = 'x;
    end
    u_dut.u_merge.u_command.u_table.u_macro.rd_out = 'x;
  end

  `undef OQA_XCHECK_1R1W

  // A run that starts from known values proves nothing, so the start state is
  // sampled before the first edge.
  initial begin
    #0.002;
    if (!$isunknown(u_dut.rst_q1) || !$isunknown(u_dut.u_merge.u_writer.in_flight)
        || !$isunknown(u_dut.u_slice3.g_lane[LANES-1].u_lane.u_bank.u_macro.mem[SLOTS-1])
        || !$isunknown(u_dut.u_merge.u_command.u_table.u_macro.mem[0])) begin
      $error("the design does not start from unknown flops and memories");
    end
  end

  // ==========================================================================
  // Output checks
  // ==========================================================================

  // Check edges count from the reset pins falling at time 0: the assertion
  // latency of each port plus one edge, since the pin change may be seen one
  // edge late. Ready outputs must then read 0 up to their release latency and
  // 1 from one edge after it, until traffic starts.
  bit traffic_started = 1'b0;
  bit apb_started     = 1'b0;
  bit irq_started     = 1'b0;

  always @(negedge clk) begin
    longint edge_number;
    longint after;

    edge_number = clk_check.cycle;
    after       = clk_check.since_release();

    if (edge_number >= 4) begin
      clk_check.known("cmd_ready", cmd_ready);
    end
    if (edge_number >= 5) begin
      clk_check.known("pipe_ready", pipe_ready);
      clk_check.known("axi_bready", axi_bready);
      clk_check.known("scan_out", scan_out);
    end
    if (edge_number >= 6) begin
      clk_check.known("axi_awvalid", axi_awvalid);
      clk_check.known("axi_wvalid", axi_wvalid);
    end

    // reset values
    if (!traffic_started) begin
      if (edge_number >= 4 && after <= 6) begin
        clk_check.equal("cmd_ready", cmd_ready, 0);
      end
      if (after >= 8) begin
        clk_check.equal("cmd_ready", cmd_ready, 1);
      end
      if (edge_number >= 5 && after <= 7) begin
        clk_check.equal("pipe_ready", pipe_ready, 0);
        clk_check.equal("axi_bready", axi_bready, 0);
      end
      if (after >= 9) begin
        clk_check.equal("pipe_ready", pipe_ready, {PIPES{1'b1}});
        clk_check.equal("axi_bready", axi_bready, 1);
      end
      if (edge_number >= 6) begin
        clk_check.equal("axi_awvalid", axi_awvalid, 0);
        clk_check.equal("axi_wvalid", axi_wvalid, 0);
      end
    end

    // fields under their valid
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
  end

  always @(negedge pclk) begin
    if (pclk_check.cycle >= 4) begin
      pclk_check.known("apb_pready", apb_pready);
      pclk_check.known("apb_pslverr", apb_pslverr);
      pclk_check.known("apb_irq", apb_irq);
      if (!apb_started) begin
        pclk_check.equal("apb_pready", apb_pready, 0);
        pclk_check.equal("apb_pslverr", apb_pslverr, 0);
      end
      if (!irq_started) begin
        pclk_check.equal("apb_irq", apb_irq, 0);
      end
    end
    if (apb_pready === 1'b1) begin
      pclk_check.known("apb_prdata", apb_prdata);
    end
  end

  // ==========================================================================
  // Pipes
  // ==========================================================================

  // Three queries, each with a begin, a plain report and an end from every
  // pipe. Data lines are X whenever their valid is low.
  localparam logic [SLOT_W-1:0] QUERY_SLOT [USES] = '{7'd3, 7'd5, 7'd9};
  localparam logic [1:0]        QUERY_OP   [USES] = '{OP_BEGIN_COUNT, OP_BEGIN_PREDICATE, OP_BEGIN_COUNT};
  localparam logic [ADDR_W-1:0] QUERY_ADDR [USES] = '{48'h0000_0000_1000, 48'h0000_0000_2008, 48'h0000_0000_3010};

  logic [63:0] report_mask [USES][PIPES][REPORTS];
  int unsigned report_gap  [USES][PIPES][REPORTS];
  logic [63:0] query_sum   [USES];
  bit          reports_go  = 1'b0;
  int unsigned pipes_done  = 0;

  initial begin
    for (int query = 0; query < USES; query++) begin
      query_sum[query] = 0;
      for (int pipe = 0; pipe < PIPES; pipe++) begin
        for (int report = 0; report < REPORTS; report++) begin
          report_mask[query][pipe][report] = {$urandom, $urandom} & {$urandom, $urandom};
          report_gap[query][pipe][report]  = $urandom_range(0, 2);
          query_sum[query] += ones(report_mask[query][pipe][report]);
        end
      end
    end
  end

  for (genvar pipe = 0; pipe < PIPES; pipe++) begin : g_pipe
    initial begin
      pipe_valid[pipe]                        = 1'b0;
      pipe_slot[pipe*SLOT_W +: SLOT_W]        = 'x;
      pipe_mask[pipe*MASK_W +: MASK_W]        = 'x;
      pipe_marker[pipe*MARKER_W +: MARKER_W]  = 'x;
      wait (reports_go);
      @(negedge clk);

      for (int query = 0; query < USES; query++) begin
        for (int report = 0; report < REPORTS; report++) begin
          repeat (report_gap[query][pipe][report]) @(negedge clk);
          pipe_valid[pipe]                       = 1'b1;
          pipe_slot[pipe*SLOT_W +: SLOT_W]       = QUERY_SLOT[query];
          pipe_mask[pipe*MASK_W +: MASK_W]       = report_mask[query][pipe][report];
          pipe_marker[pipe*MARKER_W +: MARKER_W] = {report == REPORTS - 1, report == 0};
          while (pipe_ready[pipe] !== 1'b1) @(negedge clk);
          @(negedge clk);
          pipe_valid[pipe]                       = 1'b0;
          pipe_slot[pipe*SLOT_W +: SLOT_W]       = 'x;
          pipe_mask[pipe*MASK_W +: MASK_W]       = 'x;
          pipe_marker[pipe*MARKER_W +: MARKER_W] = 'x;
        end
      end
      pipes_done++;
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
  // AXI4 subordinate
  // ==========================================================================

  oqa_xcheck_axi u_axi (
    .clk             (clk),
    .active          (rst_n),
    .expected_config (CONFIG_VALUE[15:0]),
    .*
  );

  // ==========================================================================
  // APB requester
  // ==========================================================================

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output logic error);
    @(negedge pclk);
    apb_started = 1'b1;
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = address;
    apb_pwdata  = write ? data : 'x;
    @(negedge pclk);
    apb_penable = 1'b1;
    while (apb_pready !== 1'b1) @(negedge pclk);
    read_data = apb_prdata;
    error     = apb_pslverr;
    @(negedge pclk);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 'x;
    apb_paddr   = 'x;
    apb_pwdata  = 'x;
  endtask

  int unsigned apb_errors = 0;

  task automatic apb_read_expect(input logic [11:0] address, input logic [31:0] wanted, input string name);
    logic [31:0] value;
    logic        error;
    apb_access(1'b0, address, 'x, value, error);
    if (error !== 1'b0 || value !== wanted) begin
      $error("APB read of %s gave %h with pslverr %b, %h expected", name, value, error, wanted);
      apb_errors++;
    end else begin
      $display("NOTE  APB read of %s: %h", name, value);
    end
  endtask

  task automatic apb_write_expect(input logic [11:0] address, input logic [31:0] data, input string name);
    logic [31:0] value;
    logic        error;
    apb_access(1'b1, address, data, value, error);
    if (error !== 1'b0) begin
      $error("APB write of %s ended with pslverr %b", name, error);
      apb_errors++;
    end
  endtask

  task automatic irq_expect(input logic wanted);
    if (apb_irq !== wanted) begin
      $error("apb_irq is %b, %b expected", apb_irq, wanted);
      apb_errors++;
    end else begin
      $display("NOTE  apb_irq %b", apb_irq);
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin : run
    int unsigned failures;

    // both resets at their minimum length, 16 clk and 4 pclk cycles
    #(RESET_NS);
    wait (clk_check.cycle >= 16 && pclk_check.cycle >= 4);
    @(negedge clk);
    rst_n   = 1'b1;
    presetn = 1'b1;
    clk_check.release_seen();
    pclk_check.release_seen();
    $display("NOTE  %0.3f ns: resets released at clk cycle %0d, pclk cycle %0d",
             $realtime, clk_check.cycle, pclk_check.cycle);

    // An APB access in the first four pclk cycles after release may meet the
    // core reset, so the first one waits past them.
    wait (clk_check.since_release() >= 12 && pclk_check.since_release() >= 6);
    apb_write_expect(ADDR_CONFIG, CONFIG_VALUE, "CONFIG");
    apb_read_expect(ADDR_CONFIG, CONFIG_VALUE, "CONFIG");
    apb_read_expect(ADDR_ID, ID_VALUE, "ID");

    @(negedge clk);
    traffic_started = 1'b1;
    for (int query = 0; query < USES; query++) begin
      send_command(QUERY_OP[query], QUERY_SLOT[query], QUERY_ADDR[query]);
    end
    reports_go = 1'b1;
    wait (pipes_done == PIPES);
    $display("NOTE  %0.3f ns: %0d pipes sent their reports", $realtime, PIPES);
    wait (u_axi.b_count == USES);
    repeat (4) @(negedge clk);

    apb_read_expect(ADDR_RESULTS, USES, "RESULTS");
    apb_read_expect(ADDR_ERR_STATUS, 32'h0, "ERR_STATUS");
    apb_read_expect(ADDR_ACTIVITY, 32'h0, "ACTIVITY");
    apb_read_expect(ADDR_IRQ_ENABLE, 32'h0, "IRQ_ENABLE");

    // A reserved op flags error kind 0 with IRQ_ENABLE at its reset value,
    // so apb_irq stays 0 until the kind is enabled and falls again after the
    // W1C clear.
    @(negedge clk);
    send_command(2'd2, 7'd11, 48'h0000_0000_4000);
    repeat (40) @(negedge clk);
    apb_read_expect(ADDR_ERR_STATUS, 32'h1, "ERR_STATUS");
    irq_started = 1'b1;
    apb_write_expect(ADDR_IRQ_ENABLE, 32'h1, "IRQ_ENABLE");
    repeat (6) @(negedge pclk);
    irq_expect(1'b1);
    apb_write_expect(ADDR_ERR_STATUS, 32'h1, "ERR_STATUS");
    repeat (6) @(negedge pclk);
    irq_expect(1'b0);
    apb_read_expect(ADDR_IRQ_ENABLE, 32'h1, "IRQ_ENABLE");
    repeat (20) @(negedge clk);

    // results in begin order
    failures = 0;
    if (u_axi.aw_count != USES || u_axi.w_count != USES) begin
      $error("%0d AW and %0d W handshakes, %0d expected", u_axi.aw_count, u_axi.w_count, USES);
      failures++;
    end
    for (int query = 0; query < USES && query < u_axi.write_data.size() && query < u_axi.write_address.size(); query++) begin
      logic [63:0] wanted;
      wanted = QUERY_OP[query] == OP_BEGIN_PREDICATE ? 64'(query_sum[query] != 0) : query_sum[query];
      if (u_axi.write_address[query] !== QUERY_ADDR[query] || u_axi.write_data[query] !== wanted) begin
        $error("write %0d is %h to %h, %h to %h expected", query, u_axi.write_data[query], u_axi.write_address[query],
               wanted, QUERY_ADDR[query]);
        failures++;
      end else begin
        $display("NOTE  write %0d: %h to %h", query, u_axi.write_data[query], u_axi.write_address[query]);
      end
    end

    failures += clk_check.misses + pclk_check.misses + u_axi.errors + apb_errors;
    $display("NOTE  clk checks %0d, misses %0d; pclk checks %0d, misses %0d",
             clk_check.checks, clk_check.misses, pclk_check.checks, pclk_check.misses);
    $display("FIGURE cycles %0d", clk_check.cycle);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  // ==========================================================================
  // Watchdog
  // ==========================================================================

  initial begin
    wait (clk_check.cycle >= CYCLE_LIMIT);
    $error("watchdog: no end after %0d clk cycles (pipes done %0d, writes %0d, responses %0d)",
           CYCLE_LIMIT, pipes_done, u_axi.aw_count, u_axi.b_count);
    $display("BENCH FAIL");
    $finish;
  end

endmodule
