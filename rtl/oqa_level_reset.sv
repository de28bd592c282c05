// ============================================================================
// oqa_level_reset.sv : reset stages of one level
// ============================================================================

// The port ready flops leave reset one cycle after the logic and enter it one
// cycle ahead, so no port accepts a transfer into logic that is in reset.
module oqa_level_reset (
  input  logic clk,
  input  logic reset_n_in,
  output logic logic_reset,
  output logic port_reset
);

  logic delay_1_n;
  logic delay_2_n;

  always_ff @(posedge clk) begin
    delay_1_n <= reset_n_in;
    delay_2_n <= delay_1_n;
  end

  assign logic_reset = !delay_1_n;
  assign port_reset  = !reset_n_in || !delay_2_n;

endmodule
