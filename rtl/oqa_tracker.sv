// ============================================================================
// oqa_tracker.sv : end markers, protocol checks and close pick
// ============================================================================

module oqa_tracker
  import oqa_pkg::PIPES_PER_SLICE, oqa_pkg::SLOTS, oqa_pkg::SLOT_W, oqa_pkg::MARKER_W;
  import oqa_pkg::MARK_BEGIN, oqa_pkg::MARK_END;
(
  input  logic                                     clk,
  input  logic                                     logic_reset,
  input  logic                                     test_mode,

  // updates at the bank write, one per pipe
  input  logic [PIPES_PER_SLICE-1:0]               update_valid,
  input  logic [PIPES_PER_SLICE-1:0]               update_skip,
  input  logic [PIPES_PER_SLICE-1:0][SLOT_W-1:0]   update_slot,
  input  logic [PIPES_PER_SLICE-1:0][MARKER_W-1:0] update_marker,
  input  logic [PIPES_PER_SLICE-1:0][7:0]          update_end_low,
  input  logic [PIPES_PER_SLICE-1:0][15:0]         update_slot_high,

  // slot state for the reuse wait
  output logic [PIPES_PER_SLICE-1:0][SLOTS-1:0]    ended,
  output logic [SLOTS-1:0]                         pending,

  // close pick
  input  logic                                     close_credit,
  output logic                                     close_start,
  output logic [SLOT_W-1:0]                        close_slot,
  output logic                                     close_read,
  output logic [SLOT_W-1:0]                        close_read_slot,

  // protocol errors
  output logic [PIPES_PER_SLICE-1:0]               double_begin,
  output logic [PIPES_PER_SLICE-1:0]               end_without_begin,
  output logic [PIPES_PER_SLICE-1:0]               double_end
);

  logic [PIPES_PER_SLICE-1:0][SLOTS-1:0] open;
  logic [PIPES_PER_SLICE-1:0][SLOTS-1:0] ahead;
  logic [PIPES_PER_SLICE-1:0][SLOTS-1:0] excluded;
  logic [PIPES_PER_SLICE-1:0][SLOTS-1:0] begin_set;
  logic [PIPES_PER_SLICE-1:0][SLOTS-1:0] end_set;
  logic [PIPES_PER_SLICE-1:0][SLOTS-1:0] end_select;
  logic [PIPES_PER_SLICE-1:0][SLOTS-1:0] close_open;
  logic [PIPES_PER_SLICE-1:0][SLOTS-1:0] ahead_set;
  logic [PIPES_PER_SLICE-1:0][SLOTS-1:0] exclude_set;
  logic [SLOTS-1:0]                      close_clear;
  logic [PIPES_PER_SLICE-1:0]            end_any;

  assign close_clear = close_read ? (SLOTS'(1) << close_read_slot) : '0;

  // ==========================================================================
  // Open and ended bits per pipe
  // ==========================================================================

  // A report with both markers counts as a begin followed by an end. A
  // skipped run ends in the ahead bit while the pipe's previous end is still
  // recorded, else in the ended bit like any end.
  for (genvar pipe = 0; pipe < PIPES_PER_SLICE; pipe++) begin : g_pipe
    logic             begin_marker;
    logic             end_marker;
    logic             skip_end;
    logic             was_open;
    logic             was_ended;
    logic             was_ahead;
    logic [SLOTS-1:0] slot_select;
    logic             row_enable;
    logic             row_clk;
    logic [SLOTS-1:0] open_row;
    logic [SLOTS-1:0] ended_row;
    logic [SLOTS-1:0] ahead_row;
    logic [SLOTS-1:0] excluded_row;

    assign begin_marker = update_valid[pipe] && update_marker[pipe][MARK_BEGIN];
    assign end_marker   = update_valid[pipe] && update_marker[pipe][MARK_END];
    assign was_open     = open[pipe][update_slot[pipe]];
    assign was_ended    = ended[pipe][update_slot[pipe]];
    assign was_ahead    = ahead[pipe][update_slot[pipe]];
    assign slot_select  = SLOTS'(1) << update_slot[pipe];
    assign skip_end     = end_marker && update_skip[pipe];

    // An end of a skipped run that finds the ahead bit set is flagged as a
    // double end.
    assign double_begin[pipe]      = begin_marker && (was_open || update_skip[pipe]);
    assign end_without_begin[pipe] = end_marker && !begin_marker && !was_open;
    assign double_end[pipe]        = end_marker && was_ended && (!update_skip[pipe] || was_ahead);

    // The end marker's slot comes decoded in two halves from S2 flops, so
    // its select of all 128 slots is one gate deep.
    for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
      assign end_select[pipe][slot] = update_end_low[pipe][slot % 8] && update_slot_high[pipe][slot / 8];
    end

    // The ended row masks the decoded slot bit by bit, which keeps the slot
    // select of the ended bit off the row fill.
    assign begin_set[pipe] = begin_marker ? slot_select : '0;
    assign end_set[pipe]   = end_select[pipe] & ~(skip_end ? ended[pipe] : '0);
    assign ahead_set[pipe] = (skip_end ? slot_select : '0) & ended[pipe];

    // A skipped run's end that finds the ahead bit set comes from a pipe two
    // uses ahead. The pipe is excluded from the slot until reset, so that its
    // ended bit stays set through every close and its later runs are skipped.
    assign exclude_set[pipe] = ahead_set[pipe] & ahead[pipe];

    // Every end closes the pipe's use, a skipped run's end too.
    assign close_open[pipe] = end_select[pipe];

    // The rows change only at a marker of this pipe, an end select or a
    // close read, so their gate opens on any of these and on reset.
    assign end_any[pipe] = |update_end_low[pipe];
    assign row_enable    = logic_reset || close_read || (update_valid[pipe] && (|update_marker[pipe])) || end_any[pipe];

    oqa_clock_gate u_row_gate (
      .clk       (clk),
      .enable    (row_enable),
      .test_mode (test_mode),
      .gated_clk (row_clk)
    );

    always_ff @(posedge row_clk) begin
      if (logic_reset) begin
        open_row <= '0;
      end else begin
        open_row <= (open[pipe] | begin_set[pipe]) & ~close_open[pipe];
      end
    end

    // The close read loads the row from the ahead and excluded bits,
    // including an ahead bit set at the same edge. A plain end marker at
    // that edge can only be a double end, and is dropped.
    always_ff @(posedge row_clk) begin
      if (logic_reset) begin
        ended_row    <= '0;
        ahead_row    <= '0;
        excluded_row <= '0;
      end else begin
        ended_row    <= ((ended[pipe] | end_set[pipe]) & ~close_clear) | ((ahead[pipe] | ahead_set[pipe] | excluded[pipe]) & close_clear);
        ahead_row    <= (ahead[pipe] | ahead_set[pipe]) & ~close_clear;
        excluded_row <= excluded[pipe] | exclude_set[pipe];
      end
    end

    assign open[pipe]     = open_row;
    assign ended[pipe]    = ended_row;
    assign ahead[pipe]    = ahead_row;
    assign excluded[pipe] = excluded_row;
  end

  // ==========================================================================
  // Close-pending vector
  // ==========================================================================

  logic [SLOTS-1:0] row_full;
  logic [SLOTS-1:0] row_full_next;
  logic [SLOTS-1:0] row_fill;
  logic [SLOTS-1:0] waiting;

  // Only the update that completes a row sets its pending bit. The mask of a
  // skipped end removes only bits whose ended bit is set, so the row fill
  // takes the plain end select.
  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      row_full[slot]      = 1'b1;
      row_full_next[slot] = 1'b1;
      for (int pipe = 0; pipe < PIPES_PER_SLICE; pipe++) begin
        row_full[slot]      = row_full[slot] && ended[pipe][slot];
        row_full_next[slot] = row_full_next[slot] && (ended[pipe][slot] || end_select[pipe][slot]);
      end
    end
  end

  assign row_fill = row_full_next & ~row_full;
  assign waiting  = pending & ~close_clear;

  // pending clock gate
  logic pending_enable;
  logic pending_clk;

  assign pending_enable = logic_reset || close_read || (|end_any);

  oqa_clock_gate u_pending_gate (
    .clk       (clk),
    .enable    (pending_enable),
    .test_mode (test_mode),
    .gated_clk (pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    if (logic_reset) begin
      pending <= '0;
    end else begin
      pending <= waiting | row_fill;
    end
  end

  // ==========================================================================
  // Round-robin pick
  // ==========================================================================

  logic [SLOTS-1:0] after_last;
  logic [SLOTS-1:0] after_pick;
  logic             pick_found;
  logic [SLOT_W:0]  pick_index;

  // The slot whose close read is under way stays pending until that read, so
  // it is masked here. Slots after the last pick fill the lower half of the
  // search, so they win.
  oqa_find_first #(
    .WIDTH (2 * SLOTS)
  ) u_pick (
    .bits  ({waiting, waiting & after_last}),
    .found (pick_found),
    .index (pick_index)
  );

  assign close_start = pick_found && close_credit;
  assign close_slot  = pick_index[SLOT_W-1:0];

  // The mask of later slots is stored decoded, which keeps the compare off
  // the path through the pick.
  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      after_pick[slot] = SLOT_W'(slot) > close_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (logic_reset) begin
      close_read <= 1'b0;
    end else begin
      close_read <= close_start;
    end
  end

  // The gate of the last pick opens on any pending slot with a credit, a
  // superset of close_start that skips the close read's slot mask and the
  // pick itself, so the enable stays a few gates from the pending flops.
  logic after_enable;
  logic after_clk;

  assign after_enable = logic_reset || (close_credit && (|pending));

  oqa_clock_gate u_after_gate (
    .clk       (clk),
    .enable    (after_enable),
    .test_mode (test_mode),
    .gated_clk (after_clk)
  );

  always_ff @(posedge after_clk) begin
    if (logic_reset) begin
      after_last <= '0;
    end else if (close_start) begin
      after_last <= after_pick;
    end
  end

  always_ff @(posedge clk) begin
    close_read_slot <= close_slot;
  end

endmodule
