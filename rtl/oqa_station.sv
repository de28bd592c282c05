// ============================================================================
// oqa_station.sv : two-entry valid/ready register between partitions
// ============================================================================

// Both outputs come straight from flops. in_ready is a flop of its own so
// that the level's port reset can hold it low one cycle before the entries
// are cleared and one cycle after they are released.
module oqa_station #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             logic_reset,
  input  logic             port_reset,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic [WIDTH-1:0] spare_data;
  logic             spare_valid;
  logic             spare_valid_next;
  logic             take;
  logic             give;
  logic             head_free;

  assign take      = in_valid && in_ready;
  assign give      = out_valid && out_ready;
  assign head_free = give || !out_valid;

  // head entry
  always_ff @(posedge clk) begin
    if (logic_reset) begin
      out_valid <= 1'b0;
    end else if (head_free) begin
      out_valid <= spare_valid || take;
    end
  end

  always_ff @(posedge clk) begin
    if (head_free) begin
      out_data <= spare_valid ? spare_data : in_data;
    end
  end

  // spare entry
  always_comb begin
    spare_valid_next = spare_valid;
    if (head_free) begin
      spare_valid_next = 1'b0;
    end else if (take) begin
      spare_valid_next = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (logic_reset) begin
      spare_valid <= 1'b0;
    end else begin
      spare_valid <= spare_valid_next;
    end
  end

  // The spare follows the input while it is empty, so in_valid drives no
  // data enable and an input port fans out only to the valid logic.
  always_ff @(posedge clk) begin
    if (!spare_valid) begin
      spare_data <= in_data;
    end
  end

  // input ready
  always_ff @(posedge clk) begin
    if (port_reset) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= !spare_valid_next;
    end
  end

endmodule
