// ============================================================================
// miter_close.sv : release close engine against the gated one
// ============================================================================

module miter_close (
  input  logic         logic_reset,
  input  logic         test_mode,
  input  logic         read_valid,
  input  logic [6:0]   read_slot,
  input  logic [383:0] capture_count,
  input  logic         part_ready
);

  // clock
  logic clk = 1'b0;

  always @($global_clock) begin
    clk <= !clk;
  end

  // copies
  logic        release_credit,     gated_credit;
  logic        release_part_valid, gated_part_valid;
  logic [6:0]  release_part_slot,  gated_part_slot;
  logic [50:0] release_part_count, gated_part_count;

  oqa_close_release u_release (
    .clk           (clk),
    .logic_reset   (logic_reset),
    .test_mode     (test_mode),
    .read_valid    (read_valid),
    .read_slot     (read_slot),
    .credit        (release_credit),
    .capture_count (capture_count),
    .part_valid    (release_part_valid),
    .part_ready    (part_ready),
    .part_slot     (release_part_slot),
    .part_count    (release_part_count)
  );

  oqa_close_gated u_gated (
    .clk           (clk),
    .logic_reset   (logic_reset),
    .test_mode     (test_mode),
    .read_valid    (read_valid),
    .read_slot     (read_slot),
    .credit        (gated_credit),
    .capture_count (capture_count),
    .part_valid    (gated_part_valid),
    .part_ready    (part_ready),
    .part_slot     (gated_part_slot),
    .part_count    (gated_part_count)
  );

  // function mode
  always @* begin
    assume (!test_mode);
  end

  // every port
  always @* begin
    assert (release_credit == gated_credit);
    assert (release_part_valid == gated_part_valid);
    assert (release_part_slot == gated_part_slot);
    assert (release_part_count == gated_part_count);
  end

endmodule
