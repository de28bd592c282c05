// ============================================================================
// fakeram7_128x64.sv : simulation model of the single-port 128x64 macro
// ============================================================================

module fakeram7_128x64 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [6:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);

  logic [63:0] mem [128];

  // random start state
  initial begin
    for (int i = 0; i < 128; i++) begin
      mem[i] = {$urandom, $urandom};
    end
    rd_out = {$urandom, $urandom};
  end

  // one access per edge
  always_ff @(posedge clk) begin
    if (ce_in && we_in) begin
      mem[addr_in] <= wd_in;
    end
    if (ce_in && !we_in) begin
      rd_out <= mem[addr_in];
    end
  end

endmodule
