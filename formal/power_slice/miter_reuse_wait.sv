// ============================================================================
// miter_reuse_wait.sv : release reuse wait against the gated one
// ============================================================================

module miter_reuse_wait (
  input  logic         logic_reset,
  input  logic         test_mode,
  input  logic [1:0]   head_marker,
  input  logic [6:0]   head_slot,
  input  logic         head_pop,
  input  logic [127:0] ended,
  input  logic [127:0] pending,
  input  logic [1:0]   stage_end,
  input  logic [5:0]   stage_pipe,
  input  logic [13:0]  stage_slot
);

  // clock
  logic clk = 1'b0;

  always @($global_clock) begin
    clk <= !clk;
  end

  // copies
  logic release_hold,      gated_hold;
  logic release_run_skip,  gated_run_skip;
  logic release_ended_hit, gated_ended_hit;

  oqa_reuse_wait_release u_release (
    .clk         (clk),
    .logic_reset (logic_reset),
    .head_marker (head_marker),
    .head_slot   (head_slot),
    .head_pop    (head_pop),
    .ended       (ended),
    .pending     (pending),
    .stage_end   (stage_end),
    .stage_pipe  (stage_pipe),
    .stage_slot  (stage_slot),
    .hold        (release_hold),
    .run_skip    (release_run_skip),
    .ended_hit   (release_ended_hit)
  );

  oqa_reuse_wait_gated u_gated (
    .clk         (clk),
    .logic_reset (logic_reset),
    .test_mode   (test_mode),
    .head_marker (head_marker),
    .head_slot   (head_slot),
    .head_pop    (head_pop),
    .ended       (ended),
    .pending     (pending),
    .stage_end   (stage_end),
    .stage_pipe  (stage_pipe),
    .stage_slot  (stage_slot),
    .hold        (gated_hold),
    .run_skip    (gated_run_skip),
    .ended_hit   (gated_ended_hit)
  );

  // function mode
  always @* begin
    assume (!test_mode);
  end

  // every port
  always @* begin
    assert (release_hold == gated_hold);
    assert (release_run_skip == gated_run_skip);
    assert (release_ended_hit == gated_ended_hit);
  end

endmodule
