// ============================================================================
// oqa_station.sv : two-entry valid/ready register between partitions
// ============================================================================

// Both outputs come straight from flops: out_valid from the head entry and
// in_ready from the occupancy, so a station cuts every path through it.
module oqa_station #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic [WIDTH-1:0] spare_data;
  logic             spare_valid;
  logic             take;
  logic             give;

  assign take = in_valid && in_ready;
  assign give = out_valid && out_ready;

  // head entry
  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
    end else if (give || !out_valid) begin
      out_valid <= spare_valid || take;
    end
  end

  always_ff @(posedge clk) begin
    if (give || !out_valid) begin
      out_data <= spare_valid ? spare_data : in_data;
    end
  end

  // spare entry
  always_ff @(posedge clk) begin
    if (reset) begin
      spare_valid <= 1'b0;
    end else if (give || !out_valid) begin
      spare_valid <= 1'b0;
    end else if (take) begin
      spare_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (take && out_valid && !give) begin
      spare_data <= in_data;
    end
  end

  assign in_ready = !spare_valid;

endmodule
