// ============================================================================
// miter.sv : original lane against a variant, bank read cut
// ============================================================================

module miter (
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

  // The original's bank word is free. The variant gets the same word after
  // any edge at which the original read, since both read the same slot there
  // and their banks, written alike, hold the same words; after any other edge
  // it gets a word of its own. FREE_WORD gives it its own word always, which
  // must fail.
  logic        original_read = 1'b0;
  logic [63:0] variant_word;

  always @(posedge clk) begin
    original_read <= original_read_enable;
  end

`ifdef FREE_WORD
  assign variant_word = other_word;
`else
  assign variant_word = original_read ? bank_word : other_word;
`endif

  // copies
  logic        original_accept,        variant_accept;
  logic [47:0] original_capture,       variant_capture;
  logic [1:0]  original_stage_end,     variant_stage_end;
  logic [5:0]  original_stage_pipe,    variant_stage_pipe;
  logic [13:0] original_stage_slot,    variant_stage_slot;
  logic        original_update_valid,  variant_update_valid;
  logic        original_update_skip,   variant_update_skip;
  logic [2:0]  original_update_pipe,   variant_update_pipe;
  logic [6:0]  original_update_slot,   variant_update_slot;
  logic [1:0]  original_update_marker, variant_update_marker;
  logic [7:0]  original_end_low,       variant_end_low;
  logic [15:0] original_slot_high,     variant_slot_high;
  logic [6:0]  original_written,       variant_written;
  logic        original_read_enable,   variant_read_enable;
  logic [6:0]  original_read_address,  variant_read_address;
  logic        original_write_enable,  variant_write_enable;
  logic [6:0]  original_write_address, variant_write_address;
  logic [63:0] original_write_data,    variant_write_data;
  logic        original_bank_clk,      variant_bank_clk;

  oqa_lane_original u_original (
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
    .in_accept            (original_accept),
    .close_start          (close_start),
    .close_slot           (close_slot),
    .capture_count        (original_capture),
    .stage_end            (original_stage_end),
    .stage_pipe           (original_stage_pipe),
    .stage_slot           (original_stage_slot),
    .update_valid         (original_update_valid),
    .update_skip          (original_update_skip),
    .update_pipe          (original_update_pipe),
    .update_slot          (original_update_slot),
    .update_marker        (original_update_marker),
    .update_end_low       (original_end_low),
    .update_slot_high     (original_slot_high),
    .written_slot         (original_written),
    .u_bank_clk           (original_bank_clk),
    .u_bank_read_enable   (original_read_enable),
    .u_bank_read_address  (original_read_address),
    .u_bank_read_data     (bank_word),
    .u_bank_write_enable  (original_write_enable),
    .u_bank_write_address (original_write_address),
    .u_bank_write_data    (original_write_data)
  );

  oqa_lane_variant u_variant (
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
    .in_accept            (variant_accept),
    .close_start          (close_start),
    .close_slot           (close_slot),
    .capture_count        (variant_capture),
    .stage_end            (variant_stage_end),
    .stage_pipe           (variant_stage_pipe),
    .stage_slot           (variant_stage_slot),
    .update_valid         (variant_update_valid),
    .update_skip          (variant_update_skip),
    .update_pipe          (variant_update_pipe),
    .update_slot          (variant_update_slot),
    .update_marker        (variant_update_marker),
    .update_end_low       (variant_end_low),
    .update_slot_high     (variant_slot_high),
    .written_slot         (variant_written),
    .u_bank_clk           (variant_bank_clk),
    .u_bank_read_enable   (variant_read_enable),
    .u_bank_read_address  (variant_read_address),
    .u_bank_read_data     (variant_word),
    .u_bank_write_enable  (variant_write_enable),
    .u_bank_write_address (variant_write_address),
    .u_bank_write_data    (variant_write_data)
  );

  // Function mode. With test_mode at 1 the capture register loads at every
  // edge, and the variant's own words reach capture_count (TEST_MODE_FREE,
  // which must fail).
`ifndef TEST_MODE_FREE
  always @* begin
    assume (!test_mode);
  end
`endif

  // Every port of the lane matches, and so does the bank's write port, so
  // the two banks hold the same words at every edge.
  always @* begin
    assert (original_accept == variant_accept);
    assert (original_capture == variant_capture);
    assert (original_stage_end == variant_stage_end);
    assert (original_stage_pipe == variant_stage_pipe);
    assert (original_stage_slot == variant_stage_slot);
    assert (original_update_valid == variant_update_valid);
    assert (original_update_skip == variant_update_skip);
    assert (original_update_pipe == variant_update_pipe);
    assert (original_update_slot == variant_update_slot);
    assert (original_update_marker == variant_update_marker);
    assert (original_end_low == variant_end_low);
    assert (original_slot_high == variant_slot_high);
    assert (original_written == variant_written);
    assert (original_write_enable == variant_write_enable);
    if (original_write_enable) begin
      assert (original_write_address == variant_write_address);
      assert (original_write_data == variant_write_data);
    end

    // A read of the original is a read of the variant at the same slot.
    if (original_read_enable) begin
      assert (variant_read_enable);
      assert (original_read_address == variant_read_address);
    end
  end

endmodule
