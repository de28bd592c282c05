// ============================================================================
// oqa_skid.sv : two-entry report buffer with registered ready
// ============================================================================

module oqa_skid
  import oqa_pkg::SLOT_W, oqa_pkg::MASK_W, oqa_pkg::MARKER_W;
#(
  parameter int TALLY_W = 7
) (
  input  logic                clk,
  input  logic                logic_reset,
  input  logic                port_reset,
  input  logic                test_mode,

  // port side
  input  logic                in_valid,
  output logic                in_ready,
  input  logic [SLOT_W-1:0]   in_slot,
  input  logic [MASK_W-1:0]   in_mask,
  input  logic [MARKER_W-1:0] in_marker,

  // head
  output logic                out_valid,
  input  logic                out_ready,
  output logic [SLOT_W-1:0]   out_slot,
  output logic [MARKER_W-1:0] out_marker,
  output logic [TALLY_W-1:0]  out_count
);

  localparam int REPORT_W = MARKER_W + SLOT_W + MASK_W;

  logic [1:0][REPORT_W-1:0] entry;
  logic [1:0][TALLY_W-1:0]  entry_count;
  logic [1:0]               entry_valid;
  logic [1:0]               entry_valid_next;
  logic [1:0]               entry_select;
  logic [1:0]               entry_clk;
  logic                     write_pointer;
  logic                     read_pointer;
  logic                     take;
  logic                     give;

  assign take = in_valid && in_ready;
  assign give = out_valid && out_ready;

  // ==========================================================================
  // Entries
  // ==========================================================================

  // Each entry's gate opens on the port valid and its own select, which comes
  // from flops, so the port path gains one gate. The data select stays for
  // test mode, where the gates are open.
  assign entry_select[0] = in_ready && !write_pointer;
  assign entry_select[1] = in_ready && write_pointer;

  // One popcount per entry keeps the head select off the count path. The
  // counts are kept as nets so that synthesis does not share one popcount
  // behind the select.
  for (genvar index = 0; index < 2; index++) begin : g_entry
    logic [REPORT_W-1:0] data;
    (* keep *)
    logic [TALLY_W-1:0]  count;

    oqa_clock_gate u_gate (
      .clk       (clk),
      .enable    (in_valid && entry_select[index]),
      .test_mode (test_mode),
      .gated_clk (entry_clk[index])
    );

    always_ff @(posedge entry_clk[index]) begin
      if (entry_select[index]) begin
        data <= {in_marker, in_slot, in_mask};
      end
    end

    oqa_popcount u_popcount (
      .mask  (data[MASK_W-1:0]),
      .count (count)
    );

    assign entry[index]       = data;
    assign entry_count[index] = count;
  end

  // ==========================================================================
  // Occupancy
  // ==========================================================================

  always_comb begin
    entry_valid_next = entry_valid;
    if (give) begin
      entry_valid_next[read_pointer] = 1'b0;
    end
    if (take) begin
      entry_valid_next[write_pointer] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (logic_reset) begin
      entry_valid   <= 2'b00;
      write_pointer <= 1'b0;
      read_pointer  <= 1'b0;
    end else begin
      entry_valid   <= entry_valid_next;
      write_pointer <= write_pointer ^ take;
      read_pointer  <= read_pointer ^ give;
    end
  end

  always_ff @(posedge clk) begin
    if (port_reset) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= !(&entry_valid_next);
    end
  end

  // ==========================================================================
  // Head
  // ==========================================================================

  localparam int TAG_W = MARKER_W + SLOT_W;

  logic [TAG_W-1:0] head_tag;
  logic [TAG_W-1:0] head_tag_next;
  logic [TAG_W-1:0] in_tag;
  logic [TAG_W-1:0] other_tag;

  // The head's slot and marker are kept in flops of their own, a copy of the
  // entry at the read pointer, so that the slot lookups of the reuse wait
  // start at a flop and not behind the head select. While the head entry is
  // empty the copy follows the port, whether or not a report is taken, which
  // keeps the port valid off its input. An empty head is never granted.
  assign in_tag    = {in_marker, in_slot};
  assign other_tag = entry[!read_pointer][MASK_W +: TAG_W];

  always_comb begin
    if (give) begin
      head_tag_next = entry_valid[!read_pointer] ? other_tag : in_tag;
    end else begin
      head_tag_next = out_valid ? head_tag : in_tag;
    end
  end

  always_ff @(posedge clk) begin
    head_tag <= head_tag_next;
  end

  assign out_valid  = |entry_valid;
  assign out_slot   = head_tag[SLOT_W-1:0];
  assign out_marker = head_tag[SLOT_W +: MARKER_W];
  assign out_count  = entry_count[read_pointer];

endmodule
