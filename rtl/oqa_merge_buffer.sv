// ============================================================================
// oqa_merge_buffer.sv : two-entry input buffer with registered ready
// ============================================================================

module oqa_merge_buffer #(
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

  logic             take;
  logic             head_load;
  logic             spare_valid;
  logic             spare_valid_next;
  logic [WIDTH-1:0] spare_data;

  assign take      = in_valid && in_ready;
  assign head_load = !out_valid || out_ready;

  // head entry
  always_ff @(posedge clk) begin
    if (logic_reset) begin
      out_valid <= 1'b0;
    end else if (head_load) begin
      out_valid <= spare_valid || take;
    end
  end

  // Data enables leave out in_valid, which arrives late from the port.
  always_ff @(posedge clk) begin
    if (head_load) begin
      out_data <= spare_valid ? spare_data : in_data;
    end
  end

  // spare entry
  assign spare_valid_next = !logic_reset && !head_load && (spare_valid || take);

  always_ff @(posedge clk) begin
    spare_valid <= spare_valid_next;
  end

  always_ff @(posedge clk) begin
    if (!spare_valid) begin
      spare_data <= in_data;
    end
  end

  // ready follows the spare entry
  always_ff @(posedge clk) begin
    if (port_reset) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= !spare_valid_next;
    end
  end

endmodule
