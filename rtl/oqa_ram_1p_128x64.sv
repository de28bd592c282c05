// ============================================================================
// oqa_ram_1p_128x64.sv : wrapper of the single-port 128x64 SRAM
// ============================================================================

// The clock passes a clock gate, so the macro sees an edge only in a cycle
// where it reads or writes: its clock pin draws its energy at every edge,
// enabled or not. test_mode opens the gate, so that the macro is clocked in
// every cycle of a test.
module oqa_ram_1p_128x64 (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        enable,
  input  logic        write_enable,
  input  logic [6:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic macro_clk;

  oqa_clock_gate u_gate (
    .clk       (clk),
    .enable    (enable),
    .test_mode (test_mode),
    .gated_clk (macro_clk)
  );

  fakeram7_128x64 u_macro (
    .clk     (macro_clk),
    .ce_in   (enable),
    .we_in   (write_enable),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
