// ============================================================================
// miter_lane.sv : release lane against the gated lane, bank read cut
// ============================================================================

module miter_lane (
  input  logic        logic_reset,
  input  logic        test_mode,
  input  logic        in_valid,
  input  logic [6:0]  in_count,
  input  logic [6:0]  in_slot,
  input  logic [1:0]  in_marker,
  input  logic [2:0]  in_pipe,
  input  logic        in_run_skip,
  input  logic        in_ended,
  input  logic        close_start,
  input  logic [6:0]  close_slot,
  input  logic [63:0] bank_word,
  input  logic [63:0] other_word
);

  // clock
  logic clk = 1'b0;

  always @($global_clock) begin
    clk <= !clk;
  end

  // The bank's words are cut. The release lane takes a free word after every
  // edge. The gated lane takes the same word after an edge at which it read,
  // since the release lane read the same slot there (asserted below) and the
  // banks, written alike, hold the same words. After any other edge it takes
  // a word of its own.
  logic        gated_read = 1'b0;
  logic [63:0] gated_word;

  always @(posedge clk) begin
    gated_read <= gated_read_enable;
  end

  assign gated_word = gated_read ? bank_word : other_word;

  // copies
  logic        release_accept,        gated_accept;
  logic [47:0] release_capture,       gated_capture;
  logic [1:0]  release_stage_end,     gated_stage_end;
  logic [5:0]  release_stage_pipe,    gated_stage_pipe;
  logic [13:0] release_stage_slot,    gated_stage_slot;
  logic        release_update_valid,  gated_update_valid;
  logic        release_update_skip,   gated_update_skip;
  logic [2:0]  release_update_pipe,   gated_update_pipe;
  logic [6:0]  release_update_slot,   gated_update_slot;
  logic [1:0]  release_update_marker, gated_update_marker;
  logic [7:0]  release_end_low,       gated_end_low;
  logic [15:0] release_slot_high,     gated_slot_high;
  logic [6:0]  release_written,       gated_written;
  logic        release_read_enable,   gated_read_enable;
  logic [6:0]  release_read_address,  gated_read_address;
  logic        release_write_enable,  gated_write_enable;
  logic [6:0]  release_write_address, gated_write_address;
  logic [63:0] release_write_data,    gated_write_data;
  logic        release_bank_clk,      gated_bank_clk;
  logic        gated_bank_test_mode;

  oqa_lane_release u_release (
    .clk                  (clk),
    .logic_reset          (logic_reset),
    .test_mode            (test_mode),
    .in_valid             (in_valid),
    .in_count             (in_count),
    .in_slot              (in_slot),
    .in_marker            (in_marker),
    .in_pipe              (in_pipe),
    .in_run_skip          (in_run_skip),
    .in_ended             (in_ended),
    .in_accept            (release_accept),
    .close_start          (close_start),
    .close_slot           (close_slot),
    .capture_count        (release_capture),
    .stage_end            (release_stage_end),
    .stage_pipe           (release_stage_pipe),
    .stage_slot           (release_stage_slot),
    .update_valid         (release_update_valid),
    .update_skip          (release_update_skip),
    .update_pipe          (release_update_pipe),
    .update_slot          (release_update_slot),
    .update_marker        (release_update_marker),
    .update_end_low       (release_end_low),
    .update_slot_high     (release_slot_high),
    .written_slot         (release_written),
    .u_bank_clk           (release_bank_clk),
    .u_bank_read_enable   (release_read_enable),
    .u_bank_read_address  (release_read_address),
    .u_bank_read_data     (bank_word),
    .u_bank_write_enable  (release_write_enable),
    .u_bank_write_address (release_write_address),
    .u_bank_write_data    (release_write_data)
  );

  oqa_lane_gated u_gated (
    .clk                  (clk),
    .logic_reset          (logic_reset),
    .test_mode            (test_mode),
    .in_valid             (in_valid),
    .in_count             (in_count),
    .in_slot              (in_slot),
    .in_marker            (in_marker),
    .in_pipe              (in_pipe),
    .in_run_skip          (in_run_skip),
    .in_ended             (in_ended),
    .in_accept            (gated_accept),
    .close_start          (close_start),
    .close_slot           (close_slot),
    .capture_count        (gated_capture),
    .stage_end            (gated_stage_end),
    .stage_pipe           (gated_stage_pipe),
    .stage_slot           (gated_stage_slot),
    .update_valid         (gated_update_valid),
    .update_skip          (gated_update_skip),
    .update_pipe          (gated_update_pipe),
    .update_slot          (gated_update_slot),
    .update_marker        (gated_update_marker),
    .update_end_low       (gated_end_low),
    .update_slot_high     (gated_slot_high),
    .written_slot         (gated_written),
    .u_bank_clk           (gated_bank_clk),
    .u_bank_test_mode     (gated_bank_test_mode),
    .u_bank_read_enable   (gated_read_enable),
    .u_bank_read_address  (gated_read_address),
    .u_bank_read_data     (gated_word),
    .u_bank_write_enable  (gated_write_enable),
    .u_bank_write_address (gated_write_address),
    .u_bank_write_data    (gated_write_data)
  );

  // function mode
  always @* begin
    assume (!test_mode);
  end

  // Every port of the lane matches, and so does the bank's write port, so
  // the two banks hold the same words at every edge.
  always @* begin
    assert (release_accept == gated_accept);
    assert (release_capture == gated_capture);
    assert (release_stage_end == gated_stage_end);
    assert (release_stage_pipe == gated_stage_pipe);
    assert (release_stage_slot == gated_stage_slot);
    assert (release_update_valid == gated_update_valid);
    assert (release_update_skip == gated_update_skip);
    assert (release_update_pipe == gated_update_pipe);
    assert (release_update_slot == gated_update_slot);
    assert (release_update_marker == gated_update_marker);
    assert (release_end_low == gated_end_low);
    assert (release_slot_high == gated_slot_high);
    assert (release_written == gated_written);
    assert (release_write_enable == gated_write_enable);
    if (release_write_enable) begin
      assert (release_write_address == gated_write_address);
      assert (release_write_data == gated_write_data);
    end

    // A read of the gated lane is a read of the release lane at the same slot.
    if (gated_read_enable) begin
      assert (release_read_enable);
      assert (release_read_address == gated_read_address);
    end
  end

endmodule
