// ============================================================================
// miter_tracker.sv : release tracker against the gated tracker
// ============================================================================

// The tracker is proved in three kinds of case, each small enough for PDR.
// Both copies are cut at the same register outputs and take one shared free
// value there.
//
//   ROWS, with PIPE : close_read and close_read_slot are cut. The ports of
//                     that pipe's rows must match.
//   PENDING         : ended, close_read and close_read_slot are cut. pending
//                     must match.
//   PICK            : pending is cut. The close pick must match.
//
// Every cut lies at a register output, so its value at an edge depends only
// on values before that edge. Equal ports in every case then give equal
// ports of the whole tracker, by induction over the edges.
module miter_tracker (
  input  logic          logic_reset,
  input  logic          test_mode,
  input  logic [7:0]    update_valid,
  input  logic [7:0]    update_skip,
  input  logic [55:0]   update_slot,
  input  logic [15:0]   update_marker,
  input  logic [63:0]   update_end_low,
  input  logic [127:0]  update_slot_high,
  input  logic          close_credit,
  input  logic          cut_close_read,
  input  logic [6:0]    cut_close_read_slot,
  input  logic [1023:0] cut_ended,
  input  logic [127:0]  cut_pending
);

  // clock
  logic clk = 1'b0;

  always @($global_clock) begin
    clk <= !clk;
  end

  // copies
  logic [1023:0] release_ended,             gated_ended;
  logic [127:0]  release_pending,           gated_pending;
  logic          release_close_start,       gated_close_start;
  logic [6:0]    release_close_slot,        gated_close_slot;
  logic          release_close_read,        gated_close_read;
  logic [6:0]    release_close_read_slot,   gated_close_read_slot;
  logic [7:0]    release_double_begin,      gated_double_begin;
  logic [7:0]    release_end_without_begin, gated_end_without_begin;
  logic [7:0]    release_double_end,        gated_double_end;

  oqa_tracker_release u_release (
    .clk               (clk),
    .logic_reset       (logic_reset),
    .update_valid      (update_valid),
    .update_skip       (update_skip),
    .update_slot       (update_slot),
    .update_marker     (update_marker),
    .update_end_low    (update_end_low),
    .update_slot_high  (update_slot_high),
    .ended             (release_ended),
    .pending           (release_pending),
    .close_credit      (close_credit),
    .close_start       (release_close_start),
    .close_slot        (release_close_slot),
    .close_read        (release_close_read),
    .close_read_slot   (release_close_read_slot),
    .double_begin      (release_double_begin),
    .end_without_begin (release_end_without_begin),
    .double_end        (release_double_end),
`ifdef ROWS
    .close_read_i      (cut_close_read),
    .close_read_slot_i (cut_close_read_slot)
`elsif PENDING
    .ended_i           (cut_ended),
    .close_read_i      (cut_close_read),
    .close_read_slot_i (cut_close_read_slot)
`else
    .pending_i         (cut_pending)
`endif
  );

  oqa_tracker_gated u_gated (
    .clk               (clk),
    .logic_reset       (logic_reset),
    .test_mode         (test_mode),
    .update_valid      (update_valid),
    .update_skip       (update_skip),
    .update_slot       (update_slot),
    .update_marker     (update_marker),
    .update_end_low    (update_end_low),
    .update_slot_high  (update_slot_high),
    .ended             (gated_ended),
    .pending           (gated_pending),
    .close_credit      (close_credit),
    .close_start       (gated_close_start),
    .close_slot        (gated_close_slot),
    .close_read        (gated_close_read),
    .close_read_slot   (gated_close_read_slot),
    .double_begin      (gated_double_begin),
    .end_without_begin (gated_end_without_begin),
    .double_end        (gated_double_end),
`ifdef ROWS
    .close_read_i      (cut_close_read),
    .close_read_slot_i (cut_close_read_slot)
`elsif PENDING
    .ended_i           (cut_ended),
    .close_read_i      (cut_close_read),
    .close_read_slot_i (cut_close_read_slot)
`else
    .pending_i         (cut_pending)
`endif
  );

  // function mode
  always @* begin
    assume (!test_mode);
  end

`ifdef ROWS
  // one pipe's rows
  always @* begin
    assert (release_ended[`PIPE*128 +: 128] == gated_ended[`PIPE*128 +: 128]);
    assert (release_double_begin[`PIPE] == gated_double_begin[`PIPE]);
    assert (release_end_without_begin[`PIPE] == gated_end_without_begin[`PIPE]);
    assert (release_double_end[`PIPE] == gated_double_end[`PIPE]);
  end
`elsif PENDING
  // pending
  always @* begin
    assert (release_pending == gated_pending);
  end
`else
  // close pick
  always @* begin
    assert (release_close_start == gated_close_start);
    assert (release_close_slot == gated_close_slot);
    assert (release_close_read == gated_close_read);
    assert (release_close_read_slot == gated_close_read_slot);
  end
`endif

endmodule
