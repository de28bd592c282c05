// ============================================================================
// wrapper_miter.sv : gated single-port wrapper against release 1.1
// ============================================================================

module wrapper_miter (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        enable,
  input  logic        write_enable,
  input  logic [6:0]  address,
  input  logic [63:0] write_data,
  input  logic [63:0] macro_read_data
);

  // copies
  logic        original_clk,          variant_clk;
  logic        original_ce,           variant_ce;
  logic        original_we,           variant_we;
  logic [6:0]  original_address,      variant_address;
  logic [63:0] original_write_data,   variant_write_data;
  logic [63:0] original_read_data,    variant_read_data;

  wrapper_original u_original (
    .clk            (clk),
    .enable         (enable),
    .write_enable   (write_enable),
    .address        (address),
    .write_data     (write_data),
    .read_data      (original_read_data),
    .u_macro_clk    (original_clk),
    .u_macro_ce_in  (original_ce),
    .u_macro_we_in  (original_we),
    .u_macro_addr_in(original_address),
    .u_macro_wd_in  (original_write_data),
    .u_macro_rd_out (macro_read_data)
  );

  wrapper_variant u_variant (
    .clk            (clk),
    .test_mode      (test_mode),
    .enable         (enable),
    .write_enable   (write_enable),
    .address        (address),
    .write_data     (write_data),
    .read_data      (variant_read_data),
    .u_macro_clk    (variant_clk),
    .u_macro_ce_in  (variant_ce),
    .u_macro_we_in  (variant_we),
    .u_macro_addr_in(variant_address),
    .u_macro_wd_in  (variant_write_data),
    .u_macro_rd_out (macro_read_data)
  );

  // The macro samples its pins as a flop does, so the values one step
  // before a rising edge of its clock pin are the ones it acts on.
  logic past_original_clk = 1'b0;
  logic past_variant_clk  = 1'b0;
  logic past_original_ce  = 1'b0;

  always @($global_clock) begin
    past_original_clk <= original_clk;
    past_variant_clk  <= variant_clk;
    past_original_ce  <= original_ce;
  end

  logic original_edge;
  logic variant_edge;

  assign original_edge = original_clk && !past_original_clk;
  assign variant_edge  = variant_clk && !past_variant_clk;

  // The macro does nothing at an edge without ce_in, so the variant may skip
  // exactly those edges. Every other edge, and every pin, must be the same.
  // test_mode is left free, since an open gate only adds back skipped edges.
  always @* begin
    assert (variant_ce == original_ce);
    assert (variant_we == original_we);
    assert (variant_address == original_address);
    assert (variant_write_data == original_write_data);
    assert (variant_read_data == original_read_data);

    if (variant_edge) begin
      assert (original_edge);
    end
    if (original_edge && past_original_ce) begin
      assert (variant_edge);
    end
  end

endmodule
