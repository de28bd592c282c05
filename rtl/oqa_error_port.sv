// ============================================================================
// oqa_error_port.sv : protocol error pulses of one slice
// ============================================================================

module oqa_error_port
  import oqa_pkg::PIPES_PER_SLICE, oqa_pkg::SLOT_W, oqa_pkg::SLICE_ERR_KINDS;
#(
  parameter int PIPE_W = $clog2(PIPES_PER_SLICE)
) (
  input  logic                                            clk,
  input  logic                                            logic_reset,
  input  logic                                            test_mode,
  input  logic [SLICE_ERR_KINDS-1:0][PIPES_PER_SLICE-1:0] flags,
  input  logic [PIPES_PER_SLICE-1:0][SLOT_W-1:0]          flag_slots,
  output logic [SLICE_ERR_KINDS-1:0]                      err_valid,
  output logic [SLICE_ERR_KINDS*PIPE_W-1:0]               err_pipe,
  output logic [SLICE_ERR_KINDS*SLOT_W-1:0]               err_slot
);

  // The flags are registered first. Their slots arrive one cycle after the
  // update, in step with the flag register.
  logic [SLICE_ERR_KINDS-1:0][PIPES_PER_SLICE-1:0] flagged;

  always_ff @(posedge clk) begin
    if (logic_reset) begin
      flagged <= '0;
    end else begin
      flagged <= flags;
    end
  end

  // The pipe and slot registers load only on a flag of their kind, so one
  // gate opens for them on any flag.
  logic report_enable;
  logic report_clk;

  assign report_enable = logic_reset || (|flagged);

  oqa_clock_gate u_report_gate (
    .clk       (clk),
    .enable    (report_enable),
    .test_mode (test_mode),
    .gated_clk (report_clk)
  );

  // lowest flagged pipe of each kind
  for (genvar kind = 0; kind < SLICE_ERR_KINDS; kind++) begin : g_kind
    logic              found;
    logic [PIPE_W-1:0] pipe;

    oqa_find_first #(
      .WIDTH (PIPES_PER_SLICE)
    ) u_first (
      .bits  (flagged[kind]),
      .found (found),
      .index (pipe)
    );

    always_ff @(posedge clk) begin
      if (logic_reset) begin
        err_valid[kind] <= 1'b0;
      end else begin
        err_valid[kind] <= found;
      end
    end

    always_ff @(posedge report_clk) begin
      if (logic_reset) begin
        err_pipe[kind*PIPE_W +: PIPE_W] <= '0;
        err_slot[kind*SLOT_W +: SLOT_W] <= '0;
      end else if (found) begin
        err_pipe[kind*PIPE_W +: PIPE_W] <= pipe;
        err_slot[kind*SLOT_W +: SLOT_W] <= flag_slots[pipe];
      end
    end
  end

endmodule
