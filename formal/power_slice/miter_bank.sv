// ============================================================================
// miter_bank.sv : release bank wrapper against the gated one, macro cut
// ============================================================================

// The macro is a black box. Its model does nothing at a clock edge whose
// port enable is low, so its words and read data follow only the edges that
// carry an enable and the pins' values there. Both macros are taken to hold
// the same words and to return the same read word.
module miter_bank (
  input  logic        test_mode,
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data,
  input  logic [63:0] macro_word
);

  // clock
  logic clk = 1'b0;

  always @($global_clock) begin
    clk <= !clk;
  end

  // copies
  logic [63:0] release_read_data,  gated_read_data;
  logic        release_wclk,       gated_wclk;
  logic        release_rclk,       gated_rclk;
  logic        release_wen,        gated_wen;
  logic [6:0]  release_waddr,      gated_waddr;
  logic [63:0] release_wdata,      gated_wdata;
  logic [63:0] release_wmask,      gated_wmask;
  logic        release_ren,        gated_ren;
  logic [6:0]  release_raddr,      gated_raddr;

  oqa_ram_1r1w_128x64_release u_release (
    .clk                 (clk),
    .read_enable         (read_enable),
    .read_address        (read_address),
    .read_data           (release_read_data),
    .write_enable        (write_enable),
    .write_address       (write_address),
    .write_data          (write_data),
    .u_macro_wclk        (release_wclk),
    .u_macro_wen_in      (release_wen),
    .u_macro_waddr_in    (release_waddr),
    .u_macro_wdata_in    (release_wdata),
    .u_macro_wmask_in    (release_wmask),
    .u_macro_rclk        (release_rclk),
    .u_macro_ren_in      (release_ren),
    .u_macro_raddr_in    (release_raddr),
    .u_macro_rdata_out   (macro_word)
  );

  oqa_ram_1r1w_128x64_gated u_gated (
    .clk                 (clk),
    .test_mode           (test_mode),
    .read_enable         (read_enable),
    .read_address        (read_address),
    .read_data           (gated_read_data),
    .write_enable        (write_enable),
    .write_address       (write_address),
    .write_data          (write_data),
    .u_macro_wclk        (gated_wclk),
    .u_macro_wen_in      (gated_wen),
    .u_macro_waddr_in    (gated_waddr),
    .u_macro_wdata_in    (gated_wdata),
    .u_macro_wmask_in    (gated_wmask),
    .u_macro_rclk        (gated_rclk),
    .u_macro_ren_in      (gated_ren),
    .u_macro_raddr_in    (gated_raddr),
    .u_macro_rdata_out   (macro_word)
  );

  // function mode
  always @* begin
    assume (!test_mode);
  end

  // Pin values one step back, the values a rising edge samples.
  logic past_release_wclk = 1'b0;
  logic past_release_rclk = 1'b0;
  logic past_gated_wclk   = 1'b0;
  logic past_gated_rclk   = 1'b0;
  logic past_wen          = 1'b0;
  logic past_ren          = 1'b0;

  always @($global_clock) begin
    past_release_wclk <= release_wclk;
    past_release_rclk <= release_rclk;
    past_gated_wclk   <= gated_wclk;
    past_gated_rclk   <= gated_rclk;
    past_wen          <= release_wen;
    past_ren          <= release_ren;
  end

  logic release_wrise, gated_wrise, release_rrise, gated_rrise;

  assign release_wrise = release_wclk && !past_release_wclk;
  assign gated_wrise   = gated_wclk && !past_gated_wclk;
  assign release_rrise = release_rclk && !past_release_rclk;
  assign gated_rrise   = gated_rclk && !past_gated_rclk;

  always @* begin
    // same pin values
    assert (release_wen == gated_wen);
    assert (release_waddr == gated_waddr);
    assert (release_wdata == gated_wdata);
    assert (release_wmask == gated_wmask);
    assert (release_ren == gated_ren);
    assert (release_raddr == gated_raddr);
    assert (release_read_data == gated_read_data);

    // An edge with its enable set reaches the gated pin at the same step,
    // and the gated pin rises only where the release pin rises.
    if (release_wrise && past_wen) begin
      assert (gated_wrise);
    end
    if (release_rrise && past_ren) begin
      assert (gated_rrise);
    end
    if (gated_wrise) begin
      assert (release_wrise);
    end
    if (gated_rrise) begin
      assert (release_rrise);
    end
  end

endmodule
