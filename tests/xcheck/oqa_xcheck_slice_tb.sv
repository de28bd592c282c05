// ============================================================================
// oqa_xcheck_slice_tb.sv : four-state reset and traffic check of oqa_slice
// ============================================================================

module oqa_xcheck_slice_tb;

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

  localparam int PIPE_W  = $clog2(PIPES_PER_SLICE);
  localparam int USES    = 2;
  localparam int REPORTS = 3;

  localparam logic [SLOT_W-1:0] QUERY_SLOT [USES] = '{7'd3, 7'd77};

  // ==========================================================================
  // Clock and design under test
  // ==========================================================================

  logic clk = 1'b0;

  port_checker clk_check = new("clk");

  initial forever #(CLK_PERIOD_NS / 2.0) clk = !clk;

  always @(posedge clk) clk_check.edge_seen();

  // The partition reset comes from a top station flop, so it is driven
  // synchronously here.
  logic                                    rst_n = 1'b0;

  logic [PIPES_PER_SLICE-1:0]              pipe_valid;
  logic [PIPES_PER_SLICE-1:0]              pipe_ready;
  logic [PIPES_PER_SLICE*SLOT_W-1:0]       pipe_slot;
  logic [PIPES_PER_SLICE*MASK_W-1:0]       pipe_mask;
  logic [PIPES_PER_SLICE*MARKER_W-1:0]     pipe_marker;

  logic                                    part_valid;
  logic                                    part_ready = 1'b0;
  logic [SLOT_W-1:0]                       part_slot;
  logic [PART_W-1:0]                       part_count;

  logic [SLICE_ERR_KINDS-1:0]              err_valid;
  logic [SLICE_ERR_KINDS*PIPE_W-1:0]       err_pipe;
  logic [SLICE_ERR_KINDS*SLOT_W-1:0]       err_slot;

  logic                                    scan_en   = 1'b0;
  logic                                    test_mode = 1'b0;
  logic [3:0]                              scan_in   = 'x;
  logic [3:0]                              scan_out;

  oqa_slice u_dut (.*);

  // ==========================================================================
  // Unknown start state
  // ==========================================================================

  for (genvar lane = 0; lane < LANES; lane++) begin : g_bank_start
    initial begin
      #0.001;
      for (int entry = 0; entry < SLOTS; entry++) begin
        u_dut.g_lane[lane].u_lane.u_bank.u_macro.mem[entry] = 'x;
      end
      u_dut.g_lane[lane].u_lane.u_bank.u_macro.rdata_out = 'x;
    end
  end

  initial begin
    #0.002;
    if (!$isunknown(u_dut.u_tracker.pending) || !$isunknown(u_dut.g_lane[0].u_lane.u_bank.u_macro.mem[0])) begin
      $error("the design does not start from unknown flops and memories");
    end
  end

  // ==========================================================================
  // Output checks
  // ==========================================================================

  // The port ready flops are reset from the first edge of a low rst_n and
  // the logic from the second, so checks start one edge after each. Ready
  // rises at the third edge after release.
  bit traffic_started = 1'b0;

  always @(negedge clk) begin
    longint edge_number;
    longint after;

    edge_number = clk_check.cycle;
    after       = clk_check.since_release();

    clk_check.known("scan_out", scan_out);
    if (edge_number >= 2) begin
      clk_check.known("pipe_ready", pipe_ready);
    end
    if (edge_number >= 3) begin
      clk_check.known("part_valid", part_valid);
      clk_check.known("err_valid", err_valid);
      clk_check.equal("err_valid", err_valid, 0);
    end

    if (!traffic_started) begin
      if (edge_number >= 2 && after <= 2) begin
        clk_check.equal("pipe_ready", pipe_ready, 0);
      end
      if (after >= 3) begin
        clk_check.equal("pipe_ready", pipe_ready, {PIPES_PER_SLICE{1'b1}});
      end
      if (edge_number >= 3) begin
        clk_check.equal("part_valid", part_valid, 0);
      end
    end

    if (part_valid === 1'b1) begin
      clk_check.known("part_slot", part_slot);
      clk_check.known("part_count", part_count);
    end
    for (int kind = 0; kind < SLICE_ERR_KINDS; kind++) begin
      if (err_valid[kind] === 1'b1) begin
        clk_check.known($sformatf("err_pipe[%0d]", kind), err_pipe[kind*PIPE_W +: PIPE_W]);
        clk_check.known($sformatf("err_slot[%0d]", kind), err_slot[kind*SLOT_W +: SLOT_W]);
      end
    end
  end

  // ==========================================================================
  // Pipes
  // ==========================================================================

  logic [63:0] report_mask [USES][PIPES_PER_SLICE][REPORTS];
  int unsigned report_gap  [USES][PIPES_PER_SLICE][REPORTS];
  logic [63:0] query_sum   [USES];
  bit          reports_go  = 1'b0;
  int unsigned pipes_done  = 0;

  initial begin
    for (int query = 0; query < USES; query++) begin
      query_sum[query] = 0;
      for (int pipe = 0; pipe < PIPES_PER_SLICE; pipe++) begin
        for (int report = 0; report < REPORTS; report++) begin
          report_mask[query][pipe][report] = {$urandom, $urandom} & {$urandom, $urandom};
          report_gap[query][pipe][report]  = $urandom_range(0, 2);
          query_sum[query] += ones(report_mask[query][pipe][report]);
        end
      end
    end
  end

  for (genvar pipe = 0; pipe < PIPES_PER_SLICE; pipe++) begin : g_pipe
    initial begin
      pipe_valid[pipe]                       = 1'b0;
      pipe_slot[pipe*SLOT_W +: SLOT_W]       = 'x;
      pipe_mask[pipe*MASK_W +: MASK_W]       = 'x;
      pipe_marker[pipe*MARKER_W +: MARKER_W] = 'x;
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
  // Part port
  // ==========================================================================

  // The order of two closes is free, so partials are matched by slot. A
  // partial is counted at the falling edge ahead of its handshake.
  int unsigned partials  = 0;
  int unsigned failures  = 0;

  always @(negedge clk) begin
    part_ready = rst_n && (clk_check.cycle % 4) != 1;
    if (part_valid === 1'b1 && part_ready) begin
      int found;
      found = -1;
      for (int query = 0; query < USES; query++) begin
        if (part_slot === QUERY_SLOT[query]) found = query;
      end
      if (found < 0 || part_count !== PART_W'(query_sum[found])) begin
        $error("partial %0d for slot %0d with %0d samples does not match a query", partials, part_slot, part_count);
        failures++;
      end else begin
        $display("NOTE  partial for slot %0d: %0d samples", part_slot, part_count);
      end
      partials++;
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin : run
    wait (clk_check.cycle >= RESET_CYCLES);
    @(negedge clk);
    rst_n = 1'b1;
    clk_check.release_seen();
    $display("NOTE  %0.3f ns: rst_n released at clk cycle %0d", $realtime, clk_check.cycle);

    wait (clk_check.since_release() >= 6);
    @(negedge clk);
    traffic_started = 1'b1;
    reports_go      = 1'b1;
    wait (pipes_done == PIPES_PER_SLICE && partials == USES);
    repeat (20) @(negedge clk);

    failures += clk_check.misses;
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
    $error("watchdog: no end after %0d clk cycles (pipes done %0d, partials %0d)",
           CYCLE_LIMIT, pipes_done, partials);
    $display("BENCH FAIL");
    $finish;
  end

endmodule
