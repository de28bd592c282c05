// ============================================================================
// oqa_pkg.sv : Botein-OQA sizes and constants
// ============================================================================

`ifndef OQA_LANES
`define OQA_LANES 8
`endif

package oqa_pkg;

  // sizing
  localparam int LANES           = `OQA_LANES;
  localparam int SLICES          = 4;
  localparam int PIPES_PER_SLICE = 8;
  localparam int PIPES           = SLICES * PIPES_PER_SLICE;

  // slot, report and count widths
  localparam int SLOTS    = 128;
  localparam int SLOT_W   = 7;
  localparam int MASK_W   = 64;
  localparam int MARKER_W = 2;
  localparam int COUNT_W  = 48;
  localparam int PART_W   = 51;
  localparam int SUM_W    = 53;
  localparam int ADDR_W   = 48;
  localparam int WORD_W   = 64;

  // marker bits
  localparam int MARK_BEGIN = 0;
  localparam int MARK_END   = 1;

  // command ops
  localparam logic [1:0] OP_BEGIN_COUNT     = 2'd0;
  localparam logic [1:0] OP_BEGIN_PREDICATE = 2'd1;

  // error kinds, as numbered in ERR_STATUS
  localparam int ERR_RESERVED_OP   = 0;
  localparam int ERR_UNALIGNED     = 1;
  localparam int ERR_EARLY_PARTIAL = 2;
  localparam int ERR_FAILED_SLOT   = 3;
  localparam int ERR_AXI_RESPONSE  = 4;
  localparam int ERR_DOUBLE_BEGIN  = 5;
  localparam int ERR_END_NO_BEGIN  = 6;
  localparam int ERR_DOUBLE_END    = 7;
  localparam int ERR_KINDS         = 8;

  // slice and merge error ports
  localparam int SLICE_ERR_KINDS = 3;
  localparam int MERGE_ERR_KINDS = 5;

  // AXI write attributes
  localparam int AXI_ID_W = 4;
  localparam int MAX_OUTSTANDING = 8;

endpackage
