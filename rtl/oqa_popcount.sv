// ============================================================================
// oqa_popcount.sv : set bits of a 64-bit sample mask
// ============================================================================

module oqa_popcount (
  input  logic [63:0] mask,
  output logic [6:0]  count
);

  logic [31:0][1:0] sum_2;
  logic [15:0][2:0] sum_4;
  logic [7:0][3:0]  sum_8;
  logic [3:0][4:0]  sum_16;
  logic [1:0][5:0]  sum_32;

  // balanced adder tree
  always_comb begin
    for (int i = 0; i < 32; i++) begin
      sum_2[i] = {1'b0, mask[2*i]} + {1'b0, mask[2*i+1]};
    end
    for (int i = 0; i < 16; i++) begin
      sum_4[i] = {1'b0, sum_2[2*i]} + {1'b0, sum_2[2*i+1]};
    end
    for (int i = 0; i < 8; i++) begin
      sum_8[i] = {1'b0, sum_4[2*i]} + {1'b0, sum_4[2*i+1]};
    end
    for (int i = 0; i < 4; i++) begin
      sum_16[i] = {1'b0, sum_8[2*i]} + {1'b0, sum_8[2*i+1]};
    end
    for (int i = 0; i < 2; i++) begin
      sum_32[i] = {1'b0, sum_16[2*i]} + {1'b0, sum_16[2*i+1]};
    end
  end

  assign count = {1'b0, sum_32[0]} + {1'b0, sum_32[1]};

endmodule
