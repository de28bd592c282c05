// ============================================================================
// oqa_reuse_wait.sv : begin marker hold and skipped runs of one pipe
// ============================================================================

module oqa_reuse_wait
  import oqa_pkg::*;
#(
  parameter int PIPE = 0
) (
  input  logic                   clk,
  input  logic                   logic_reset,
  input  logic                   test_mode,
  input  logic [MARKER_W-1:0]    head_marker,
  input  logic [SLOT_W-1:0]      head_slot,
  input  logic                   head_pop,
  input  logic [SLOTS-1:0]       ended,
  input  logic [SLOTS-1:0]       pending,
  input  logic [1:0]             stage_end,
  input  logic [1:0][2:0]        stage_pipe,
  input  logic [1:0][SLOT_W-1:0] stage_slot,
  output logic                   hold,
  output logic                   run_skip,
  output logic                   ended_hit
);

  logic [1:0]       own_end;
  logic [SLOTS-1:0] running;
  logic [SLOTS-1:0] run_set;
  logic [SLOTS-1:0] run_clear;

  // own end markers not yet in the ended bits
  always_comb begin
    for (int stage = 0; stage < 2; stage++) begin
      own_end[stage] = stage_end[stage] && (stage_pipe[stage] == 3'(PIPE)) && (stage_slot[stage] == head_slot);
    end
  end

  assign hold = head_marker[MARK_BEGIN] && (pending[head_slot] || (|own_end));

  // ==========================================================================
  // Skipped runs
  // ==========================================================================

  // A begin that finds the pipe's own end still recorded does not wait for
  // the close, since that close may need another pipe's end queued behind a
  // begin of its own. Its run is skipped up to the pipe's next end marker.
  logic              last_pop;
  logic              last_run;
  logic              last_run_skip;
  logic              last_begin_only;
  logic              last_ended;
  logic              last_end;
  logic [SLOT_W-1:0] last_slot;
  logic              last_match;

  // The run bits take each pop one cycle late, which keeps the grant off
  // their inputs. The pop of the previous cycle is applied here instead.
  assign last_match = last_pop && (last_slot == head_slot);
  assign run_skip   = (running[head_slot] && !(last_match && last_end)) || (last_match && last_run);

  // A begin that finds its pipe's ended bit set is skipped as well. The bit
  // leaves as looked up in the tracker, and the lane joins it to run_skip in
  // S1 and the run bits a cycle later, which keeps the gates that follow the
  // lookup off the path from the head's slot.
  assign ended_hit = ended[head_slot];

  always_ff @(posedge clk) begin
    if (logic_reset) begin
      last_pop <= 1'b0;
    end else begin
      last_pop <= head_pop;
    end
  end

  // The head is taken in every cycle and counts only after a pop, which keeps
  // the grant off these flops.
  always_ff @(posedge clk) begin
    last_run_skip   <= run_skip && !head_marker[MARK_END];
    last_begin_only <= head_marker[MARK_BEGIN] && !head_marker[MARK_END];
    last_ended      <= ended_hit;
    last_end        <= head_marker[MARK_END];
    last_slot       <= head_slot;
  end

  assign last_run = last_run_skip || (last_begin_only && last_ended);

  assign run_set   = (last_pop && last_run) ? (SLOTS'(1) << last_slot) : '0;
  assign run_clear = (last_pop && last_end) ? (SLOTS'(1) << last_slot) : '0;

  // run bits clock gate
  logic running_enable;
  logic running_clk;

  assign running_enable = logic_reset || (last_pop && (last_run || last_end));

  oqa_clock_gate u_running_gate (
    .clk       (clk),
    .enable    (running_enable),
    .test_mode (test_mode),
    .gated_clk (running_clk)
  );

  always_ff @(posedge running_clk) begin
    if (logic_reset) begin
      running <= '0;
    end else begin
      running <= (running | run_set) & ~run_clear;
    end
  end

endmodule
