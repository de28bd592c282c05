// ============================================================================
// oqa_power_counts.sv : per-cycle activity trace beside the testbench
// ============================================================================

// A second top beside oqa_tb. It reads the design through hierarchical names
// and writes one line for every clk cycle in which any traced event is set.
// Events are sampled at the rising edge of clk, so each is the value that the
// design's flops take at that edge.
//
// OQA_COUNT_READ_WORD is defined by the caller only where the lane has
// read_word, so the same file compiles on RTL that lacks it.

module oqa_power_counts;

  localparam int LANES = 8;
  localparam int PIPES = 8;
  localparam int BITS  = 128;

  // ==========================================================================
  // Event names, in bit order
  // ==========================================================================

  string names [BITS];
  int    used;

  function automatic void name_bit(int index, string text);
    names[index] = text;
    if (index + 1 > used) used = index + 1;
  endfunction

  initial begin
    used = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      name_bit(lane * 8 + 0, $sformatf("lane%0d.read_enable", lane));
      name_bit(lane * 8 + 1, $sformatf("lane%0d.read_word", lane));
      name_bit(lane * 8 + 2, $sformatf("lane%0d.bank_read", lane));
      name_bit(lane * 8 + 3, $sformatf("lane%0d.s2_write", lane));
      name_bit(lane * 8 + 4, $sformatf("lane%0d.close_read", lane));
      name_bit(lane * 8 + 5, $sformatf("lane%0d.slot_change", lane));
      name_bit(lane * 8 + 6, $sformatf("lane%0d.report", lane));
    end
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      name_bit(64 + pipe, $sformatf("tracker.pipe%0d.marker", pipe));
    end
    name_bit(72, "tracker.close_read");
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      name_bit(88 + pipe, $sformatf("tracker.pipe%0d.marker_or_close", pipe));
    end
    name_bit(80, "merge.store_read");
    name_bit(81, "merge.store_write");
    name_bit(82, "merge.table_enable");
    name_bit(83, "merge.table_write");
    name_bit(96, "busy.pipe_offered");
    name_bit(97, "busy.slice_report");
    name_bit(98, "busy.query_open");
    name_bit(99, "busy.slice_open");
    name_bit(100, "busy.slice_close");
    name_bit(101, "busy.merge_partial");
    name_bit(102, "busy.axi");
    name_bit(104, "apb.access");
    name_bit(105, "reset.rst_n_low");
    name_bit(106, "reset.logic_reset");
  end

  // ==========================================================================
  // Slice 0 lanes
  // ==========================================================================

  logic [LANES-1:0] read_enable;
  logic [LANES-1:0] read_word;
  logic [LANES-1:0] bank_read;
  logic [LANES-1:0] s2_write;
  logic [LANES-1:0] close_read;
  logic [LANES-1:0] advance;
  logic [LANES-1:0] lane_busy;
  logic [LANES-1:0][6:0] s1_slot;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    assign read_enable[lane] = oqa_tb.dut.u_slice0.g_lane[lane].u_lane.read_enable;
`ifdef OQA_COUNT_READ_WORD
    assign read_word[lane]   = oqa_tb.dut.u_slice0.g_lane[lane].u_lane.read_word;
`else
    assign read_word[lane]   = 1'b0;
`endif
    assign bank_read[lane]   = oqa_tb.dut.u_slice0.g_lane[lane].u_lane.u_bank.u_macro.ren_in;
    assign s2_write[lane]    = oqa_tb.dut.u_slice0.g_lane[lane].u_lane.s2_write;
    assign close_read[lane]  = oqa_tb.dut.u_slice0.g_lane[lane].u_lane.close_read;
    assign advance[lane]     = oqa_tb.dut.u_slice0.g_lane[lane].u_lane.s1_advance;
    assign s1_slot[lane]     = oqa_tb.dut.u_slice0.g_lane[lane].u_lane.s1_slot;
  end

  // ==========================================================================
  // Slice 0 tracker
  // ==========================================================================

  logic [PIPES-1:0] marker;
  logic             tracker_close;

  for (genvar pipe = 0; pipe < PIPES; pipe++) begin : g_pipe
    assign marker[pipe] = oqa_tb.dut.u_slice0.u_tracker.update_valid[pipe]
                          && (oqa_tb.dut.u_slice0.u_tracker.update_marker[pipe] != 2'b00);
  end

  assign tracker_close = oqa_tb.dut.u_slice0.u_tracker.close_read;

  // ==========================================================================
  // Merge macros
  // ==========================================================================

  logic store_read;
  logic store_write;
  logic table_enable;
  logic table_write;

  assign store_read   = oqa_tb.dut.u_merge.u_accumulator.u_store.u_macro.ren_in;
  assign store_write  = oqa_tb.dut.u_merge.u_accumulator.u_store.u_macro.wen_in;
  assign table_enable = oqa_tb.dut.u_merge.u_command.u_table.u_macro.ce_in;
  assign table_write  = table_enable && oqa_tb.dut.u_merge.u_command.u_table.u_macro.we_in;

  // ==========================================================================
  // Reports and queries anywhere in the design
  // ==========================================================================

  logic slice_report;
  logic slice_open;
  logic slice_close;

  `define OQA_SLICE_STATE(SLICE) \
    (|SLICE.head_valid) || \
    SLICE.g_lane[0].u_lane.s1_valid || SLICE.g_lane[0].u_lane.s2_valid || \
    SLICE.g_lane[1].u_lane.s1_valid || SLICE.g_lane[1].u_lane.s2_valid || \
    SLICE.g_lane[2].u_lane.s1_valid || SLICE.g_lane[2].u_lane.s2_valid || \
    SLICE.g_lane[3].u_lane.s1_valid || SLICE.g_lane[3].u_lane.s2_valid || \
    SLICE.g_lane[4].u_lane.s1_valid || SLICE.g_lane[4].u_lane.s2_valid || \
    SLICE.g_lane[5].u_lane.s1_valid || SLICE.g_lane[5].u_lane.s2_valid || \
    SLICE.g_lane[6].u_lane.s1_valid || SLICE.g_lane[6].u_lane.s2_valid || \
    SLICE.g_lane[7].u_lane.s1_valid || SLICE.g_lane[7].u_lane.s2_valid

  `define OQA_SLICE_OPEN(SLICE) \
    (|SLICE.u_tracker.open) || (|SLICE.u_tracker.pending)

  `define OQA_SLICE_CLOSE(SLICE) \
    SLICE.u_tracker.close_read || SLICE.part_valid || (SLICE.u_close.in_flight != 2'd0)

  assign slice_report = `OQA_SLICE_STATE(oqa_tb.dut.u_slice0) || `OQA_SLICE_STATE(oqa_tb.dut.u_slice1)
                     || `OQA_SLICE_STATE(oqa_tb.dut.u_slice2) || `OQA_SLICE_STATE(oqa_tb.dut.u_slice3);
  assign slice_open   = `OQA_SLICE_OPEN(oqa_tb.dut.u_slice0) || `OQA_SLICE_OPEN(oqa_tb.dut.u_slice1)
                     || `OQA_SLICE_OPEN(oqa_tb.dut.u_slice2) || `OQA_SLICE_OPEN(oqa_tb.dut.u_slice3);
  assign slice_close  = `OQA_SLICE_CLOSE(oqa_tb.dut.u_slice0) || `OQA_SLICE_CLOSE(oqa_tb.dut.u_slice1)
                     || `OQA_SLICE_CLOSE(oqa_tb.dut.u_slice2) || `OQA_SLICE_CLOSE(oqa_tb.dut.u_slice3);

  logic query_open;
  logic merge_partial;
  logic axi_busy;

  assign query_open    = oqa_tb.cmd_valid || oqa_tb.dut.u_merge.u_command.head_valid
                      || (oqa_tb.dut.u_merge.u_command.inflight_count != 8'd0)
                      || (|oqa_tb.dut.u_merge.u_command.inflight);
  assign merge_partial = (|oqa_tb.dut.u_merge.part_valid) || oqa_tb.dut.u_merge.admit_valid;
  assign axi_busy      = oqa_tb.axi_awvalid || oqa_tb.axi_wvalid || oqa_tb.axi_bvalid;

  // ==========================================================================
  // Trace
  // ==========================================================================

  logic [BITS-1:0]       events;
  logic [LANES-1:0][6:0] last_slot;
  logic [LANES-1:0]      seen;
  logic [LANES-1:0]      slot_change;
  longint                cycles = 0;
  int                    trace = 0;
  string                 path;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_change
    assign slot_change[lane] = advance[lane] === 1'b1 && (!seen[lane] || s1_slot[lane] !== last_slot[lane]);
  end

  // Four-state starts hold X until reset, so every event is compared with ===.
  always_comb begin
    events = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      events[lane * 8 + 0] = read_enable[lane] === 1'b1;
      events[lane * 8 + 1] = read_word[lane] === 1'b1;
      events[lane * 8 + 2] = bank_read[lane] === 1'b1;
      events[lane * 8 + 3] = s2_write[lane] === 1'b1;
      events[lane * 8 + 4] = close_read[lane] === 1'b1;
      events[lane * 8 + 5] = slot_change[lane];
      events[lane * 8 + 6] = advance[lane] === 1'b1;
    end
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      events[64 + pipe] = marker[pipe] === 1'b1;
    end
    events[72]  = tracker_close === 1'b1;
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      events[88 + pipe] = marker[pipe] === 1'b1 || tracker_close === 1'b1;
    end
    events[80]  = store_read === 1'b1;
    events[81]  = store_write === 1'b1;
    events[82]  = table_enable === 1'b1;
    events[83]  = table_write === 1'b1;
    events[96]  = (|oqa_tb.pipe_valid) !== 1'b0;
    events[97]  = slice_report !== 1'b0;
    events[98]  = query_open !== 1'b0;
    events[99]  = slice_open !== 1'b0;
    events[100] = slice_close !== 1'b0;
    events[101] = merge_partial !== 1'b0;
    events[102] = axi_busy !== 1'b0;
    events[104] = oqa_tb.apb_psel === 1'b1;
    events[105] = oqa_tb.rst_n !== 1'b1;
    events[106] = oqa_tb.dut.u_slice0.logic_reset !== 1'b0;
  end

  initial begin
    if (!$value$plusargs("counts_trace=%s", path)) begin
      $display("COUNTS ERROR no +counts_trace=FILE given");
      $finish;
    end
    trace = $fopen(path, "w");
    if (trace == 0) begin
      $display("COUNTS ERROR cannot open %s", path);
      $finish;
    end
    #0;
    for (int index = 0; index < used; index++) begin
      if (names[index] != "") $fdisplay(trace, "NAME %0d %s", index, names[index]);
    end
`ifdef OQA_COUNT_READ_WORD
    $fdisplay(trace, "READ_WORD present");
`else
    $fdisplay(trace, "READ_WORD absent");
`endif
  end

  always @(posedge oqa_tb.clk) begin
    cycles <= cycles + 1;
    if (events != '0) $fdisplay(trace, "E %0.3f %0d %h", $realtime / 1ns, cycles, events);
    for (int lane = 0; lane < LANES; lane++) begin
      if (advance[lane] === 1'b1) begin
        last_slot[lane] <= s1_slot[lane];
        seen[lane]      <= 1'b1;
      end
    end
  end

  initial seen = '0;

  final begin
    if (trace != 0) begin
      $fdisplay(trace, "END %0.3f %0d", $realtime / 1ns, cycles);
      $fclose(trace);
    end
  end

endmodule
