// ============================================================================
// oqa_begin_queue.sv : slots in the order of their BEGIN
// ============================================================================

module oqa_begin_queue
  import oqa_pkg::*;
(
  input  logic              clk,
  input  logic              logic_reset,
  input  logic              test_mode,

  input  logic              push,
  input  logic [SLOT_W-1:0] push_slot,

  input  logic              pop,
  output logic              head_valid,
  output logic [SLOT_W-1:0] head_slot
);

  logic [SLOT_W-1:0] storage [SLOTS];
  logic [SLOT_W-1:0] write_pointer;
  logic [SLOT_W-1:0] read_pointer;
  logic [SLOT_W:0]   stored_count;
  logic [SLOT_W:0]   stored_count_more;
  logic [SLOT_W:0]   stored_count_less;

  logic              head_load;
  logic              storage_empty;
  logic              from_storage;
  logic              bypass;
  logic              store_push;
  logic              storage_clk;

  assign head_load     = !head_valid || pop;
  assign storage_empty = stored_count == '0;
  assign from_storage  = head_load && !storage_empty;
  assign bypass        = !head_valid && storage_empty && push;
  assign store_push    = push && !bypass;

  // The pop decision arrives late, so both counts are formed ahead of it
  assign stored_count_more = stored_count + (SLOT_W+1)'(store_push);
  assign stored_count_less = stored_count_more - (SLOT_W+1)'(1);

  // head register
  always_ff @(posedge clk) begin
    if (logic_reset) begin
      head_valid <= 1'b0;
    end else if (head_load) begin
      head_valid <= from_storage || bypass;
    end
  end

  always_ff @(posedge clk) begin
    if (from_storage) begin
      head_slot <= storage[read_pointer];
    end else if (bypass) begin
      head_slot <= push_slot;
    end
  end

  // pointers
  always_ff @(posedge clk) begin
    if (logic_reset) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      stored_count  <= '0;
    end else begin
      write_pointer <= write_pointer + SLOT_W'(store_push);
      read_pointer  <= read_pointer + SLOT_W'(from_storage);
      stored_count  <= from_storage ? stored_count_less : stored_count_more;
    end
  end

  // storage
  // The 896 storage flops load at most once per BEGIN, so their clock is
  // gated by the push. The bypass is taken only into an empty head register,
  // which keeps the pop decision off the gate enable.
  oqa_clock_gate u_storage_gate (
    .clk       (clk),
    .enable    (store_push),
    .test_mode (test_mode),
    .gated_clk (storage_clk)
  );

  always_ff @(posedge storage_clk) begin
    storage[write_pointer] <= push_slot;
  end

endmodule
