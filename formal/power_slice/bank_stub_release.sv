// ============================================================================
// bank_stub_release.sv : release 1.1 bank wrapper as a black box
// ============================================================================

(* blackbox *)
module oqa_ram_1r1w_128x64 (
  input  logic        clk,
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data
);
endmodule
