// ============================================================================
// miter_skid.sv : release skid buffer against the gated one
// ============================================================================

module miter_skid (
  input  logic        logic_reset,
  input  logic        port_reset,
  input  logic        test_mode,
  input  logic        in_valid,
  input  logic [6:0]  in_slot,
  input  logic [63:0] in_mask,
  input  logic [1:0]  in_marker,
  input  logic        out_ready
);

  // clock
  logic clk = 1'b0;

  always @($global_clock) begin
    clk <= !clk;
  end

  // copies
  logic       release_in_ready,   gated_in_ready;
  logic       release_out_valid,  gated_out_valid;
  logic [6:0] release_out_slot,   gated_out_slot;
  logic [1:0] release_out_marker, gated_out_marker;
  logic [6:0] release_out_count,  gated_out_count;

  oqa_skid_release u_release (
    .clk         (clk),
    .logic_reset (logic_reset),
    .port_reset  (port_reset),
    .test_mode   (test_mode),
    .in_valid    (in_valid),
    .in_ready    (release_in_ready),
    .in_slot     (in_slot),
    .in_mask     (in_mask),
    .in_marker   (in_marker),
    .out_valid   (release_out_valid),
    .out_ready   (out_ready),
    .out_slot    (release_out_slot),
    .out_marker  (release_out_marker),
    .out_count   (release_out_count)
  );

  oqa_skid_gated u_gated (
    .clk         (clk),
    .logic_reset (logic_reset),
    .port_reset  (port_reset),
    .test_mode   (test_mode),
    .in_valid    (in_valid),
    .in_ready    (gated_in_ready),
    .in_slot     (in_slot),
    .in_mask     (in_mask),
    .in_marker   (in_marker),
    .out_valid   (gated_out_valid),
    .out_ready   (out_ready),
    .out_slot    (gated_out_slot),
    .out_marker  (gated_out_marker),
    .out_count   (gated_out_count)
  );

  // function mode
  always @* begin
    assume (!test_mode);
  end

  // every port
  always @* begin
    assert (release_in_ready == gated_in_ready);
    assert (release_out_valid == gated_out_valid);
    assert (release_out_slot == gated_out_slot);
    assert (release_out_marker == gated_out_marker);
    assert (release_out_count == gated_out_count);
  end

endmodule
