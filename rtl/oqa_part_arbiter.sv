// ============================================================================
// oqa_part_arbiter.sv : round-robin admission of slice partials
// ============================================================================

module oqa_part_arbiter
  import oqa_pkg::*;
(
  input  logic                     clk,
  input  logic                     logic_reset,
  input  logic                     port_reset,
  input  logic                     test_mode,

  input  logic [SLICES-1:0]        part_valid,
  output logic [SLICES-1:0]        part_ready,
  input  logic [SLICES*SLOT_W-1:0] part_slot,
  input  logic [SLICES*PART_W-1:0] part_count,

  input  logic                     hold,
  output logic                     admit_valid,
  output logic [SLOT_W-1:0]        admit_slot,
  output logic [1:0]               admit_slice,
  output logic [PART_W-1:0]        admit_count
);

  localparam int ENTRY_W = SLOT_W + PART_W;

  logic [SLICES-1:0]              head_valid;
  logic [SLICES-1:0]              head_take;
  logic [SLICES-1:0][ENTRY_W-1:0] head_data;

  logic                           load;
  logic                           grant;
  logic [1:0]                     first_slice;
  logic [2*SLICES-1:0]            doubled_valid;
  logic [SLICES-2:0]              rotated_valid;
  logic [1:0]                     offset;
  logic [1:0]                     chosen;
  logic [ENTRY_W-1:0]             chosen_data;
  logic                           admit_clk;

  // input buffers
  for (genvar slice = 0; slice < SLICES; slice++) begin : g_link
    oqa_merge_buffer #(
      .WIDTH (ENTRY_W)
    ) u_buffer (
      .clk         (clk),
      .logic_reset (logic_reset),
      .port_reset  (port_reset),
      .in_valid    (part_valid[slice]),
      .in_ready    (part_ready[slice]),
      .in_data     ({part_slot[slice*SLOT_W +: SLOT_W], part_count[slice*PART_W +: PART_W]}),
      .out_valid   (head_valid[slice]),
      .out_ready   (head_take[slice]),
      .out_data    (head_data[slice])
    );
  end

  // rotating priority
  assign load          = !admit_valid || !hold;
  assign grant         = load && (|head_valid);
  assign doubled_valid = {head_valid, head_valid};
  assign rotated_valid = doubled_valid[{1'b0, first_slice} +: SLICES-1];

  assign offset = rotated_valid[0] ? 2'd0 :
                  rotated_valid[1] ? 2'd1 :
                  rotated_valid[2] ? 2'd2 : 2'd3;

  assign chosen      = first_slice + offset;
  assign chosen_data = head_data[chosen];
  assign head_take   = grant ? (SLICES'(1) << chosen) : '0;

  always_ff @(posedge clk) begin
    if (logic_reset) begin
      first_slice <= '0;
    end else if (grant) begin
      first_slice <= chosen + 2'd1;
    end
  end

  // admission register
  always_ff @(posedge clk) begin
    if (logic_reset) begin
      admit_valid <= 1'b0;
    end else if (load) begin
      admit_valid <= grant;
    end
  end

  oqa_clock_gate u_admit_gate (
    .clk       (clk),
    .enable    (grant),
    .test_mode (test_mode),
    .gated_clk (admit_clk)
  );

  always_ff @(posedge admit_clk) begin
    if (grant) begin
      admit_slot  <= chosen_data[PART_W +: SLOT_W];
      admit_count <= chosen_data[PART_W-1:0];
      admit_slice <= chosen;
    end
  end

endmodule
