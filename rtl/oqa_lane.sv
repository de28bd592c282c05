// ============================================================================
// oqa_lane.sv : lane pipeline, bank and close capture
// ============================================================================

module oqa_lane
  import oqa_pkg::*;
#(
  parameter int PIPE_W  = 3,
  parameter int TALLY_W = 7
) (
  input  logic                   clk,
  input  logic                   logic_reset,
  input  logic                   test_mode,

  // report from the arbiter
  input  logic                   in_valid,
  input  logic [TALLY_W-1:0]     in_count,
  input  logic [SLOT_W-1:0]      in_slot,
  input  logic [MARKER_W-1:0]    in_marker,
  input  logic [PIPE_W-1:0]      in_pipe,
  input  logic                   in_run_skip,
  input  logic                   in_ended,
  output logic                   in_accept,

  // close read
  input  logic                   close_start,
  input  logic [SLOT_W-1:0]      close_slot,
  output logic [COUNT_W-1:0]     capture_count,

  // end markers in S1 and S2
  output logic [1:0]             stage_end,
  output logic [1:0][PIPE_W-1:0] stage_pipe,
  output logic [1:0][SLOT_W-1:0] stage_slot,

  // tracker update
  output logic                   update_valid,
  output logic                   update_skip,
  output logic [PIPE_W-1:0]      update_pipe,
  output logic [SLOT_W-1:0]      update_slot,
  output logic [MARKER_W-1:0]    update_marker,
  output logic [7:0]             update_end_low,
  output logic [15:0]            update_slot_high,
  output logic [SLOT_W-1:0]      written_slot
);

  localparam int HIGH_W = COUNT_W - TALLY_W;

  // ==========================================================================
  // Close read request
  // ==========================================================================

  logic              close_read;
  logic [SLOT_W-1:0] close_read_slot;

  always_ff @(posedge clk) begin
    if (logic_reset) begin
      close_read <= 1'b0;
    end else begin
      close_read <= close_start;
    end
  end

  always_ff @(posedge clk) begin
    close_read_slot <= close_slot;
  end

  // ==========================================================================
  // S1: popcount, slot and marker
  // ==========================================================================

  logic                s1_valid;
  logic                s1_advance;
  logic [TALLY_W-1:0]  s1_count;
  logic [SLOT_W-1:0]   s1_slot;
  logic [MARKER_W-1:0] s1_marker;
  logic [PIPE_W-1:0]   s1_pipe;
  logic                s1_run_skip;
  logic                s1_ended;
  logic                s1_skip;

  // A close read takes the bank's read port, so S1 holds for that cycle.
  assign in_accept  = !s1_valid || !close_read;
  assign s1_advance = s1_valid && !close_read;

  always_ff @(posedge clk) begin
    if (logic_reset) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= in_valid || (s1_valid && close_read);
    end
  end

  // The data flops load whenever S1 can move, with or without a report, so
  // the grant reaches only s1_valid. Their contents count only while s1_valid
  // is set.
  always_ff @(posedge clk) begin
    if (in_accept) begin
      s1_count    <= in_count;
      s1_slot     <= in_slot;
      s1_marker   <= in_marker;
      s1_pipe     <= in_pipe;
      s1_run_skip <= in_run_skip;
      s1_ended    <= in_ended;
    end
  end

  // The pipe's ended bit arrives as looked up and joins the skip flag here.
  assign s1_skip = s1_run_skip || (s1_marker[MARK_BEGIN] && s1_ended);

  // ==========================================================================
  // S2: bank read
  // ==========================================================================

  logic [SLOTS-1:0]    live;
  logic                read_enable;
  logic [SLOT_W-1:0]   read_address;
  logic [WORD_W-1:0]   read_data;
  logic                read_live;
  logic                read_match;
  logic                s2_valid;
  logic [TALLY_W-1:0]  s2_count;
  logic [SLOT_W-1:0]   s2_slot;
  logic [MARKER_W-1:0] s2_marker;
  logic [PIPE_W-1:0]   s2_pipe;
  logic                s2_skip;
  logic                s2_write;

  assign read_enable  = close_read || s1_valid;
  assign read_address = close_read ? close_read_slot : s1_slot;

  // The bank returns old data for a read at the edge of a write to the same
  // slot, so that one read takes the S3 result instead (read_match). A
  // skipped report writes nothing, so it forwards nothing.
  logic read_forward;
  logic read_word;

  assign read_forward = s2_write && (s2_slot == read_address);

  // The bank is read, and its read clock let through, only where S3 takes
  // the word: the slot is live and no write at this edge forwards the S3
  // result in its place.
  assign read_word = read_enable && live[read_address] && !read_forward;

  always_ff @(posedge clk) begin
    read_live  <= live[read_address];
    read_match <= read_forward;
  end

  always_ff @(posedge clk) begin
    if (logic_reset) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_advance;
    end
  end

  always_ff @(posedge clk) begin
    s2_count  <= s1_count;
    s2_slot   <= s1_slot;
    s2_marker <= s1_marker;
    s2_pipe   <= s1_pipe;
    s2_skip   <= s1_skip;
  end

  assign s2_write = s2_valid && !s2_skip;

  // An end marker's slot is decoded in two halves on its way into S2, low
  // three bits with the marker and upper four alone, so the tracker's row
  // fill starts at flops.
  logic [7:0]  s2_end_low;
  logic [15:0] s2_slot_high;

  always_ff @(posedge clk) begin
    if (logic_reset) begin
      s2_end_low <= '0;
    end else begin
      s2_end_low <= (s1_advance && s1_marker[MARK_END]) ? (8'(1) << s1_slot[2:0]) : '0;
    end
  end

  always_ff @(posedge clk) begin
    s2_slot_high <= 16'(1) << s1_slot[SLOT_W-1:3];
  end

  // ==========================================================================
  // S3: base select, add and write
  // ==========================================================================

  logic [COUNT_W-1:0] s3_total;
  logic [SLOT_W-1:0]  s3_slot;
  logic [COUNT_W-1:0] base;
  logic [HIGH_W-1:0]  read_high_plus_one;
  logic [HIGH_W-1:0]  held_high;
  logic [HIGH_W-1:0]  held_high_plus_one;
  logic [HIGH_W-1:0]  base_high_plus_one;
  logic [TALLY_W:0]   low_sum;
  logic [COUNT_W-1:0] total;

  always_comb begin
    if (read_match) begin
      base = s3_total;
    end else if (read_live) begin
      base = read_data[COUNT_W-1:0];
    end else begin
      base = '0;
    end
  end

  // Carry select on the upper bits. The read data is incremented as it
  // arrives and the other arms come from flops, so only the low add and two
  // selects follow the bank's read delay.
  assign read_high_plus_one = read_data[COUNT_W-1:TALLY_W] + HIGH_W'(1);
  assign held_high          = read_match ? s3_total[COUNT_W-1:TALLY_W] : '0;
  assign held_high_plus_one = held_high + HIGH_W'(1);
  assign base_high_plus_one = (read_live && !read_match) ? read_high_plus_one : held_high_plus_one;

  assign low_sum = {1'b0, base[TALLY_W-1:0]} + {1'b0, s2_count};
  assign total   = {low_sum[TALLY_W] ? base_high_plus_one : base[COUNT_W-1:TALLY_W], low_sum[TALLY_W-1:0]};

  oqa_ram_1r1w_128x64 u_bank (
    .clk           (clk),
    .test_mode     (test_mode),
    .read_enable   (read_word),
    .read_address  (read_address),
    .read_data     (read_data),
    .write_enable  (s2_write),
    .write_address (s2_slot),
    .write_data    ({{(WORD_W - COUNT_W){1'b0}}, total})
  );

  // The forward value and the live bits stay on the lane's own clock: they
  // feed the bank's write pins, and a clock gate's delay would spread the
  // lane's arrivals past the bank's 20 ps window.
  always_ff @(posedge clk) begin
    s3_total <= total;
    s3_slot  <= s2_slot;
  end

  // ==========================================================================
  // Live bits
  // ==========================================================================

  logic [SLOTS-1:0] live_set;
  logic [SLOTS-1:0] live_clear;

  assign live_set   = s2_write ? (SLOTS'(1) << s2_slot) : '0;
  assign live_clear = close_read ? (SLOTS'(1) << close_read_slot) : '0;

  // A write at the edge of the slot's close read is taken by that close, so
  // the clear wins.
  always_ff @(posedge clk) begin
    if (logic_reset) begin
      live <= '0;
    end else begin
      live <= (live | live_set) & ~live_clear;
    end
  end

  // ==========================================================================
  // Tracker update and reuse wait
  // ==========================================================================

  // The tracker takes the report from S2, so its bits change at the edge of
  // the bank write, and an end marker in S3 is already in the ended bits.
  assign update_valid     = s2_valid;
  assign update_skip      = s2_skip;
  assign update_pipe      = s2_pipe;
  assign update_slot      = s2_slot;
  assign update_marker    = s2_marker;
  assign update_end_low   = s2_end_low;
  assign update_slot_high = s2_slot_high;
  assign written_slot     = s3_slot;

  assign stage_end[0]  = s1_valid && s1_marker[MARK_END];
  assign stage_end[1]  = s2_valid && s2_marker[MARK_END];
  assign stage_pipe[0] = s1_pipe;
  assign stage_pipe[1] = s2_pipe;
  assign stage_slot[0] = s1_slot;
  assign stage_slot[1] = s2_slot;

  // ==========================================================================
  // Close capture
  // ==========================================================================

  logic capture_load;
  logic capture_clk;

  always_ff @(posedge clk) begin
    if (logic_reset) begin
      capture_load <= 1'b0;
    end else begin
      capture_load <= close_read;
    end
  end

  oqa_clock_gate u_capture_gate (
    .clk       (clk),
    .enable    (capture_load),
    .test_mode (test_mode),
    .gated_clk (capture_clk)
  );

  // S3 is empty in the cycle after a close read, so its base select gives
  // the partial: 0 while not live, the S3 result on a write at the read edge.
  always_ff @(posedge capture_clk) begin
    capture_count <= base;
  end

endmodule
