// ============================================================================
// oqa_close.sv : adder tree and part port of the slot close
// ============================================================================

module oqa_close
  import oqa_pkg::SLOT_W, oqa_pkg::COUNT_W, oqa_pkg::PART_W;
#(
  parameter int LANES = oqa_pkg::LANES
) (
  input  logic                          clk,
  input  logic                          logic_reset,
  input  logic                          test_mode,

  // close read at the coming edge
  input  logic                          read_valid,
  input  logic [SLOT_W-1:0]             read_slot,
  output logic                          credit,

  // lane captures
  input  logic [LANES-1:0][COUNT_W-1:0] capture_count,

  // part port
  output logic                          part_valid,
  input  logic                          part_ready,
  output logic [SLOT_W-1:0]             part_slot,
  output logic [PART_W-1:0]             part_count
);

  localparam int LEAVES = 8;

  // ==========================================================================
  // Credits
  // ==========================================================================

  // A close holds a credit from its read until its handshake on the part
  // port. Two credits cover the head and spare entries, which is why the
  // adder tree has no stall.
  logic [1:0] in_flight;
  logic       give;

  assign give   = part_valid && part_ready;
  assign credit = (in_flight == 2'd0) || ((in_flight == 2'd1) && !read_valid);

  always_ff @(posedge clk) begin
    if (logic_reset) begin
      in_flight <= 2'd0;
    end else begin
      in_flight <= in_flight + 2'(read_valid) - 2'(give);
    end
  end

  // ==========================================================================
  // Slot pipeline to the captures
  // ==========================================================================

  logic              select_valid;
  logic [SLOT_W-1:0] select_slot;
  logic              capture_valid;
  logic [SLOT_W-1:0] capture_slot;

  always_ff @(posedge clk) begin
    if (logic_reset) begin
      select_valid  <= 1'b0;
      capture_valid <= 1'b0;
    end else begin
      select_valid  <= read_valid;
      capture_valid <= select_valid;
    end
  end

  // The slots count only behind their valid bits, so they load only while
  // a close read is on its way to the captures.
  logic slot_enable;
  logic slot_clk;

  assign slot_enable = read_valid || select_valid;

  oqa_clock_gate u_slot_gate (
    .clk       (clk),
    .enable    (slot_enable),
    .test_mode (test_mode),
    .gated_clk (slot_clk)
  );

  always_ff @(posedge slot_clk) begin
    select_slot  <= read_slot;
    capture_slot <= select_slot;
  end

  // ==========================================================================
  // Adder tree, one level per cycle
  // ==========================================================================

  logic [LEAVES-1:0][COUNT_W-1:0] leaf;
  logic [3:0][COUNT_W:0]          level_1;
  logic [1:0][COUNT_W+1:0]        level_2;
  logic [PART_W-1:0]              level_3;
  logic                           level_1_valid;
  logic                           level_2_valid;
  logic                           level_3_valid;
  logic [SLOT_W-1:0]              level_1_slot;
  logic [SLOT_W-1:0]              level_2_slot;
  logic [SLOT_W-1:0]              level_3_slot;
  logic                           level_1_clk;
  logic                           level_2_clk;
  logic                           level_3_clk;

  // missing lanes add zero
  always_comb begin
    leaf = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      leaf[lane] = capture_count[lane];
    end
  end

  oqa_clock_gate u_level_1_gate (
    .clk       (clk),
    .enable    (capture_valid),
    .test_mode (test_mode),
    .gated_clk (level_1_clk)
  );

  oqa_clock_gate u_level_2_gate (
    .clk       (clk),
    .enable    (level_1_valid),
    .test_mode (test_mode),
    .gated_clk (level_2_clk)
  );

  oqa_clock_gate u_level_3_gate (
    .clk       (clk),
    .enable    (level_2_valid),
    .test_mode (test_mode),
    .gated_clk (level_3_clk)
  );

  always_ff @(posedge level_1_clk) begin
    for (int node = 0; node < 4; node++) begin
      level_1[node] <= {1'b0, leaf[2*node]} + {1'b0, leaf[2*node+1]};
    end
    level_1_slot <= capture_slot;
  end

  always_ff @(posedge level_2_clk) begin
    for (int node = 0; node < 2; node++) begin
      level_2[node] <= {1'b0, level_1[2*node]} + {1'b0, level_1[2*node+1]};
    end
    level_2_slot <= level_1_slot;
  end

  always_ff @(posedge level_3_clk) begin
    level_3      <= {1'b0, level_2[0]} + {1'b0, level_2[1]};
    level_3_slot <= level_2_slot;
  end

  always_ff @(posedge clk) begin
    if (logic_reset) begin
      level_1_valid <= 1'b0;
      level_2_valid <= 1'b0;
      level_3_valid <= 1'b0;
    end else begin
      level_1_valid <= capture_valid;
      level_2_valid <= level_1_valid;
      level_3_valid <= level_2_valid;
    end
  end

  // ==========================================================================
  // Part port register
  // ==========================================================================

  // The head loads only while empty, so part_ready reaches the valid flop and
  // the credits but none of the data selects. Back-to-back partials leave one
  // idle cycle on the port.
  logic              spare_valid;
  logic [SLOT_W-1:0] spare_slot;
  logic [PART_W-1:0] spare_count;
  logic              head_load;
  logic              spare_load;

  assign head_load  = !part_valid && (spare_valid || level_3_valid);
  assign spare_load = level_3_valid && (part_valid || spare_valid);

  always_ff @(posedge clk) begin
    if (logic_reset) begin
      part_valid <= 1'b0;
    end else if (head_load) begin
      part_valid <= 1'b1;
    end else if (give) begin
      part_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (logic_reset) begin
      spare_valid <= 1'b0;
    end else if (spare_load) begin
      spare_valid <= 1'b1;
    end else if (head_load) begin
      spare_valid <= 1'b0;
    end
  end

  // The head and spare hold between their loads, so each load is also the
  // enable of its own gate.
  logic head_clk;
  logic spare_clk;

  oqa_clock_gate u_head_gate (
    .clk       (clk),
    .enable    (head_load),
    .test_mode (test_mode),
    .gated_clk (head_clk)
  );

  oqa_clock_gate u_spare_gate (
    .clk       (clk),
    .enable    (spare_load),
    .test_mode (test_mode),
    .gated_clk (spare_clk)
  );

  always_ff @(posedge head_clk) begin
    if (head_load && spare_valid) begin
      part_slot  <= spare_slot;
      part_count <= spare_count;
    end else if (head_load) begin
      part_slot  <= level_3_slot;
      part_count <= level_3;
    end
  end

  always_ff @(posedge spare_clk) begin
    if (spare_load) begin
      spare_slot  <= level_3_slot;
      spare_count <= level_3;
    end
  end

endmodule
