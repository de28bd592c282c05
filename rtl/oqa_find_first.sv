// ============================================================================
// oqa_find_first.sv : lowest set bit of a vector, as a tree
// ============================================================================

// WIDTH must be a power of two. Level k of the tree holds WIDTH >> k nodes,
// each with the lowest set position among its 2^k bits.
module oqa_find_first #(
  parameter int WIDTH   = 128,
  parameter int INDEX_W = $clog2(WIDTH)
) (
  input  logic [WIDTH-1:0]   bits,
  output logic               found,
  output logic [INDEX_W-1:0] index
);

  for (genvar level = 1; level <= INDEX_W; level++) begin : g_level
    localparam int NODES = WIDTH >> level;

    logic [NODES-1:0]            node_found;
    logic [NODES-1:0][level-1:0] node_index;

    for (genvar node = 0; node < NODES; node++) begin : g_node
      if (level == 1) begin : g_leaf
        assign node_found[node] = bits[2*node] || bits[2*node+1];
        assign node_index[node] = !bits[2*node];
      end else begin : g_inner
        logic left_found;

        assign left_found       = g_level[level-1].node_found[2*node];
        assign node_found[node] = left_found || g_level[level-1].node_found[2*node+1];
        assign node_index[node] = left_found ? {1'b0, g_level[level-1].node_index[2*node]}
                                             : {1'b1, g_level[level-1].node_index[2*node+1]};
      end
    end
  end

  assign found = g_level[INDEX_W].node_found[0];
  assign index = g_level[INDEX_W].node_index[0];

endmodule
