// ============================================================================
// oqa_slice.sv : slice partition, eight pipes into one partial
// ============================================================================

module oqa_slice
  import oqa_pkg::PIPES_PER_SLICE, oqa_pkg::SLOTS, oqa_pkg::SLOT_W, oqa_pkg::MASK_W, oqa_pkg::MARKER_W;
  import oqa_pkg::COUNT_W, oqa_pkg::PART_W, oqa_pkg::SLICE_ERR_KINDS;
#(
  parameter int LANES = oqa_pkg::LANES
) (
  input  logic                                                clk,
  input  logic                                                rst_n,

  // pipe reports
  input  logic [PIPES_PER_SLICE-1:0]                          pipe_valid,
  output logic [PIPES_PER_SLICE-1:0]                          pipe_ready,
  input  logic [PIPES_PER_SLICE*SLOT_W-1:0]                   pipe_slot,
  input  logic [PIPES_PER_SLICE*MASK_W-1:0]                   pipe_mask,
  input  logic [PIPES_PER_SLICE*MARKER_W-1:0]                 pipe_marker,

  // closed partials
  output logic                                                part_valid,
  input  logic                                                part_ready,
  output logic [SLOT_W-1:0]                                   part_slot,
  output logic [PART_W-1:0]                                   part_count,

  // protocol errors
  output logic [SLICE_ERR_KINDS-1:0]                          err_valid,
  output logic [SLICE_ERR_KINDS*$clog2(PIPES_PER_SLICE)-1:0]  err_pipe,
  output logic [SLICE_ERR_KINDS*SLOT_W-1:0]                   err_slot,

  // test
  input  logic                                                scan_en,
  input  logic                                                test_mode,
  input  logic [3:0]                                          scan_in,
  output logic [3:0]                                          scan_out
);

  localparam int PIPE_W  = $clog2(PIPES_PER_SLICE);
  localparam int TALLY_W = $clog2(MASK_W + 1);
  localparam int ENTRY_W = 2 + PIPE_W + MARKER_W + SLOT_W + TALLY_W;

  // ==========================================================================
  // Reset
  // ==========================================================================

  logic logic_reset;
  logic port_reset;

  oqa_level_reset u_reset (
    .clk         (clk),
    .reset_n_in  (rst_n),
    .logic_reset (logic_reset),
    .port_reset  (port_reset)
  );

  // ==========================================================================
  // Pipe inputs
  // ==========================================================================

  logic [PIPES_PER_SLICE-1:0]               head_valid;
  logic [PIPES_PER_SLICE-1:0][SLOT_W-1:0]   head_slot;
  logic [PIPES_PER_SLICE-1:0][MARKER_W-1:0] head_marker;
  logic [PIPES_PER_SLICE-1:0][TALLY_W-1:0]  head_count;
  logic [PIPES_PER_SLICE-1:0]               head_hold;
  logic [PIPES_PER_SLICE-1:0]               head_run_skip;
  logic [PIPES_PER_SLICE-1:0]               head_ended;
  logic [PIPES_PER_SLICE-1:0]               head_pop;

  logic [PIPES_PER_SLICE-1:0][SLOTS-1:0]    ended;
  logic [SLOTS-1:0]                         pending;

  logic [LANES-1:0][1:0]                    stage_end;
  logic [LANES-1:0][1:0][PIPE_W-1:0]        stage_pipe;
  logic [LANES-1:0][1:0][SLOT_W-1:0]        stage_slot;

  // The reuse wait sits ahead of the lane arbiter, so a held begin marker
  // never blocks another pipe that shares its lane. The run's skip flag and
  // the pipe's ended bit travel with the report from here.
  for (genvar pipe = 0; pipe < PIPES_PER_SLICE; pipe++) begin : g_pipe
    localparam int LANE = pipe % LANES;

    oqa_skid #(
      .TALLY_W (TALLY_W)
    ) u_skid (
      .clk         (clk),
      .logic_reset (logic_reset),
      .port_reset  (port_reset),
      .test_mode   (test_mode),
      .in_valid    (pipe_valid[pipe]),
      .in_ready    (pipe_ready[pipe]),
      .in_slot     (pipe_slot[pipe*SLOT_W +: SLOT_W]),
      .in_mask     (pipe_mask[pipe*MASK_W +: MASK_W]),
      .in_marker   (pipe_marker[pipe*MARKER_W +: MARKER_W]),
      .out_valid   (head_valid[pipe]),
      .out_ready   (head_pop[pipe]),
      .out_slot    (head_slot[pipe]),
      .out_marker  (head_marker[pipe]),
      .out_count   (head_count[pipe])
    );

    oqa_reuse_wait #(
      .PIPE (pipe)
    ) u_reuse_wait (
      .clk         (clk),
      .logic_reset (logic_reset),
      .test_mode   (test_mode),
      .head_marker (head_marker[pipe]),
      .head_slot   (head_slot[pipe]),
      .head_pop    (head_pop[pipe]),
      .ended       (ended[pipe]),
      .pending     (pending),
      .stage_end   (stage_end[LANE]),
      .stage_pipe  (stage_pipe[LANE]),
      .stage_slot  (stage_slot[LANE]),
      .hold        (head_hold[pipe]),
      .run_skip    (head_run_skip[pipe]),
      .ended_hit   (head_ended[pipe])
    );
  end

  // ==========================================================================
  // Lanes
  // ==========================================================================

  logic                           close_start;
  logic [SLOT_W-1:0]              close_slot;
  logic                           close_read;
  logic [SLOT_W-1:0]              close_read_slot;
  logic                           close_credit;

  logic [LANES-1:0][COUNT_W-1:0]  capture_count;
  logic [LANES-1:0]               lane_update_valid;
  logic [LANES-1:0]               lane_update_skip;
  logic [LANES-1:0][PIPE_W-1:0]   lane_update_pipe;
  logic [LANES-1:0][SLOT_W-1:0]   lane_update_slot;
  logic [LANES-1:0][MARKER_W-1:0] lane_update_marker;
  logic [LANES-1:0][7:0]          lane_update_end_low;
  logic [LANES-1:0][15:0]         lane_update_slot_high;
  logic [LANES-1:0][SLOT_W-1:0]   lane_written_slot;

  // pipe p on lane p mod LANES
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    localparam int COUNT = (PIPES_PER_SLICE - lane + LANES - 1) / LANES;

    logic [COUNT-1:0]              request;
    logic [COUNT-1:0]              grant;
    logic [COUNT-1:0][ENTRY_W-1:0] entry;
    logic                          accept;
    logic                          chosen_valid;
    logic [ENTRY_W-1:0]            chosen;

    for (genvar member = 0; member < COUNT; member++) begin : g_member
      localparam int PIPE = lane + member * LANES;

      assign request[member] = head_valid[PIPE] && !head_hold[PIPE];
      assign entry[member]   = {head_run_skip[PIPE], head_ended[PIPE], PIPE_W'(PIPE), head_marker[PIPE], head_slot[PIPE],
                                head_count[PIPE]};
      assign head_pop[PIPE]  = grant[member];
    end

    oqa_lane_arbiter #(
      .COUNT (COUNT),
      .WIDTH (ENTRY_W)
    ) u_arbiter (
      .clk         (clk),
      .logic_reset (logic_reset),
      .request     (request),
      .accept      (accept),
      .in_data     (entry),
      .grant       (grant),
      .out_valid   (chosen_valid),
      .out_data    (chosen)
    );

    oqa_lane #(
      .PIPE_W  (PIPE_W),
      .TALLY_W (TALLY_W)
    ) u_lane (
      .clk              (clk),
      .logic_reset      (logic_reset),
      .test_mode        (test_mode),
      .in_valid         (chosen_valid),
      .in_count         (chosen[TALLY_W-1:0]),
      .in_slot          (chosen[TALLY_W +: SLOT_W]),
      .in_marker        (chosen[TALLY_W + SLOT_W +: MARKER_W]),
      .in_pipe          (chosen[TALLY_W + SLOT_W + MARKER_W +: PIPE_W]),
      .in_run_skip      (chosen[ENTRY_W-1]),
      .in_ended         (chosen[ENTRY_W-2]),
      .in_accept        (accept),
      .close_start      (close_start),
      .close_slot       (close_slot),
      .capture_count    (capture_count[lane]),
      .stage_end        (stage_end[lane]),
      .stage_pipe       (stage_pipe[lane]),
      .stage_slot       (stage_slot[lane]),
      .update_valid     (lane_update_valid[lane]),
      .update_skip      (lane_update_skip[lane]),
      .update_pipe      (lane_update_pipe[lane]),
      .update_slot      (lane_update_slot[lane]),
      .update_marker    (lane_update_marker[lane]),
      .update_end_low   (lane_update_end_low[lane]),
      .update_slot_high (lane_update_slot_high[lane]),
      .written_slot     (lane_written_slot[lane])
    );
  end

  // ==========================================================================
  // Tracker
  // ==========================================================================

  logic [PIPES_PER_SLICE-1:0]                      update_valid;
  logic [PIPES_PER_SLICE-1:0]                      update_skip;
  logic [PIPES_PER_SLICE-1:0][SLOT_W-1:0]          update_slot;
  logic [PIPES_PER_SLICE-1:0][MARKER_W-1:0]        update_marker;
  logic [PIPES_PER_SLICE-1:0][7:0]                 update_end_low;
  logic [PIPES_PER_SLICE-1:0][15:0]                update_slot_high;
  logic [PIPES_PER_SLICE-1:0][SLOT_W-1:0]          written_slot;
  logic [SLICE_ERR_KINDS-1:0][PIPES_PER_SLICE-1:0] error_flags;

  for (genvar pipe = 0; pipe < PIPES_PER_SLICE; pipe++) begin : g_update
    localparam int LANE    = pipe % LANES;
    localparam int MEMBERS = (PIPES_PER_SLICE - LANE + LANES - 1) / LANES;

    // A lane of one pipe needs no pipe compare.
    if (MEMBERS == 1) begin : g_own
      assign update_valid[pipe]   = lane_update_valid[LANE];
      assign update_end_low[pipe] = lane_update_end_low[LANE];
    end else begin : g_shared
      logic own;

      assign own                  = lane_update_pipe[LANE] == PIPE_W'(pipe);
      assign update_valid[pipe]   = lane_update_valid[LANE] && own;
      assign update_end_low[pipe] = own ? lane_update_end_low[LANE] : '0;
    end

    assign update_skip[pipe]      = lane_update_skip[LANE];
    assign update_slot[pipe]      = lane_update_slot[LANE];
    assign update_marker[pipe]    = lane_update_marker[LANE];
    assign update_slot_high[pipe] = lane_update_slot_high[LANE];
    assign written_slot[pipe]     = lane_written_slot[LANE];
  end

  oqa_tracker u_tracker (
    .clk               (clk),
    .logic_reset       (logic_reset),
    .test_mode         (test_mode),
    .update_valid      (update_valid),
    .update_skip       (update_skip),
    .update_slot       (update_slot),
    .update_marker     (update_marker),
    .update_end_low    (update_end_low),
    .update_slot_high  (update_slot_high),
    .ended             (ended),
    .pending           (pending),
    .close_credit      (close_credit),
    .close_start       (close_start),
    .close_slot        (close_slot),
    .close_read        (close_read),
    .close_read_slot   (close_read_slot),
    .double_begin      (error_flags[0]),
    .end_without_begin (error_flags[1]),
    .double_end        (error_flags[2])
  );

  // ==========================================================================
  // Close engine and part port
  // ==========================================================================

  oqa_close #(
    .LANES (LANES)
  ) u_close (
    .clk           (clk),
    .logic_reset   (logic_reset),
    .test_mode     (test_mode),
    .read_valid    (close_read),
    .read_slot     (close_read_slot),
    .credit        (close_credit),
    .capture_count (capture_count),
    .part_valid    (part_valid),
    .part_ready    (part_ready),
    .part_slot     (part_slot),
    .part_count    (part_count)
  );

  // ==========================================================================
  // Error port
  // ==========================================================================

  oqa_error_port #(
    .PIPE_W (PIPE_W)
  ) u_error_port (
    .clk         (clk),
    .logic_reset (logic_reset),
    .test_mode   (test_mode),
    .flags       (error_flags),
    .flag_slots  (written_slot),
    .err_valid   (err_valid),
    .err_pipe    (err_pipe),
    .err_slot    (err_slot)
  );

  // ==========================================================================
  // Scan
  // ==========================================================================

  // Chains are stitched after placement, which drives these outputs.
  assign scan_out = '0;

endmodule
