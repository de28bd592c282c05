// ============================================================================
// oqa_reuse_wait.sv : hold of a begin marker until its slot is free
// ============================================================================

module oqa_reuse_wait
  import oqa_pkg::*;
#(
  parameter int PIPE = 0
) (
  input  logic [MARKER_W-1:0]    head_marker,
  input  logic [SLOT_W-1:0]      head_slot,
  input  logic [SLOTS-1:0]       ended,
  input  logic [SLOTS-1:0]       pending,
  input  logic [1:0]             stage_end,
  input  logic [1:0][2:0]        stage_pipe,
  input  logic [1:0][SLOT_W-1:0] stage_slot,
  output logic                   hold
);

  logic [1:0] own_end;

  // own end markers not yet in the ended bits
  always_comb begin
    for (int stage = 0; stage < 2; stage++) begin
      own_end[stage] = stage_end[stage] && (stage_pipe[stage] == 3'(PIPE)) && (stage_slot[stage] == head_slot);
    end
  end

  assign hold = head_marker[MARK_BEGIN] && (ended[head_slot] || pending[head_slot] || (|own_end));

endmodule
