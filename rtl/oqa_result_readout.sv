// ============================================================================
// oqa_result_readout.sv : in-order readout of completed slots
// ============================================================================

module oqa_result_readout
  import oqa_pkg::*;
(
  input  logic              clk,
  input  logic              logic_reset,

  input  logic              head_valid,
  input  logic [SLOT_W-1:0] head_slot,
  input  logic              head_complete,
  input  logic              head_sum_valid,
  input  logic              head_early_loaded,
  input  logic              head_failed_loaded,
  input  logic              launch_allowed,
  output logic              launch,

  output logic              read_active,
  output logic [SLOT_W-1:0] read_slot,

  input  logic [SUM_W-1:0]  stored_sum,
  input  logic [ADDR_W-1:0] table_address,
  input  logic              table_predicate,

  output logic              result_valid,
  output logic [ADDR_W-1:0] result_address,
  output logic [WORD_W-1:0] result_data,

  output logic              early_flag,
  output logic              failed_flag
);

  localparam int PAD_W = WORD_W - SUM_W;

  logic             read_sum_valid;
  logic             data_sum_valid;
  logic [SUM_W-1:0] sum;
  logic             sum_nonzero;

  // start a readout
  assign launch       = head_valid && head_complete && launch_allowed;
  assign early_flag  = launch && head_early_loaded;
  assign failed_flag = launch && head_failed_loaded;

  // store and table read
  always_ff @(posedge clk) begin
    if (logic_reset) begin
      read_active <= 1'b0;
    end else begin
      read_active <= launch;
    end
  end

  always_ff @(posedge clk) begin
    if (launch) begin
      read_slot      <= head_slot;
      read_sum_valid <= head_sum_valid;
    end
  end

  // read data
  always_ff @(posedge clk) begin
    if (logic_reset) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= read_active;
    end
  end

  always_ff @(posedge clk) begin
    if (read_active) begin
      data_sum_valid <= read_sum_valid;
    end
  end

  // A slot that no partial reached in this use holds an old sum in the store,
  // so its result is forced to zero.
  assign sum         = data_sum_valid ? stored_sum : '0;
  assign sum_nonzero = |sum;

  assign result_address = table_address;
  assign result_data    = table_predicate ? WORD_W'(sum_nonzero) : {{PAD_W{1'b0}}, sum};

endmodule
