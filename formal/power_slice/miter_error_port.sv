// ============================================================================
// miter_error_port.sv : release error port against the gated one
// ============================================================================

module miter_error_port (
  input  logic        logic_reset,
  input  logic        test_mode,
  input  logic [23:0] flags,
  input  logic [55:0] flag_slots
);

  // clock
  logic clk = 1'b0;

  always @($global_clock) begin
    clk <= !clk;
  end

  // copies
  logic [2:0]  release_err_valid, gated_err_valid;
  logic [8:0]  release_err_pipe,  gated_err_pipe;
  logic [20:0] release_err_slot,  gated_err_slot;

  oqa_error_port_release u_release (
    .clk         (clk),
    .logic_reset (logic_reset),
    .flags       (flags),
    .flag_slots  (flag_slots),
    .err_valid   (release_err_valid),
    .err_pipe    (release_err_pipe),
    .err_slot    (release_err_slot)
  );

  oqa_error_port_gated u_gated (
    .clk         (clk),
    .logic_reset (logic_reset),
    .test_mode   (test_mode),
    .flags       (flags),
    .flag_slots  (flag_slots),
    .err_valid   (gated_err_valid),
    .err_pipe    (gated_err_pipe),
    .err_slot    (gated_err_slot)
  );

  // function mode
  always @* begin
    assume (!test_mode);
  end

  // every port
  always @* begin
    assert (release_err_valid == gated_err_valid);
    assert (release_err_pipe == gated_err_pipe);
    assert (release_err_slot == gated_err_slot);
  end

endmodule
