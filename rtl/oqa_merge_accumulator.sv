// ============================================================================
// oqa_merge_accumulator.sv : merged-count store and slot completion state
// ============================================================================

module oqa_merge_accumulator
  import oqa_pkg::*;
(
  input  logic              clk,
  input  logic              logic_reset,

  input  logic              admit_valid,
  input  logic [SLOT_W-1:0] admit_slot,
  input  logic [1:0]        admit_slice,
  input  logic [PART_W-1:0] admit_count,

  input  logic              readout_read,
  input  logic [SLOT_W-1:0] readout_slot,
  output logic [SUM_W-1:0]  stored_sum,

  input  logic [SLOT_W-1:0] head_slot,
  output logic              head_complete,
  output logic              head_sum_valid,
  output logic              head_early_loaded,
  output logic              head_failed_loaded,

  output logic              early_drop,
  output logic              failed_drop
);

  localparam int PAD_W = WORD_W - SUM_W;

  // per-slot state
  logic [SLICES-1:0] slice_mask    [SLOTS];
  logic [SLICES-1:0] early_set     [SLOTS];
  logic              sum_valid     [SLOTS];
  logic              failed        [SLOTS];
  logic              early_loaded  [SLOTS];
  logic              failed_loaded [SLOTS];

  // admitted partial
  logic              advance;
  logic [SLICES-1:0] slice_bit;
  logic              slice_seen;
  logic              early_seen;
  logic              failed_seen;
  logic              accept;

  // read-modify-write stage
  logic              update_valid;
  logic [SLOT_W-1:0] update_slot;
  logic [PART_W-1:0] update_count;
  logic              update_forward;
  logic              update_stored;
  logic [SUM_W-1:0]  forward_sum;
  logic [SUM_W-1:0]  read_sum;
  logic [SUM_W-1:0]  early_sum;
  logic [SUM_W-1:0]  update_sum;
  logic [WORD_W-1:0] store_data;

  // classify the admitted partial
  assign advance     = admit_valid && !readout_read;
  assign slice_bit   = SLICES'(1) << admit_slice;
  assign slice_seen  = |(slice_mask[admit_slot] & slice_bit);
  assign early_seen  = |(early_set[admit_slot] & slice_bit);
  assign failed_seen = failed[admit_slot];

  assign accept      = advance && !slice_seen;
  assign early_drop  = advance && slice_seen && !early_seen && !failed_seen;
  assign failed_drop = advance && slice_seen && (early_seen || failed_seen);

  // slot state updates
  // Each slot classifies the partial from its own flops, so the wide lookup
  // above only feeds the flags and the store stage. Readout and admission
  // never act in the same cycle, because the readout's store read holds the
  // admitted partial for that cycle.
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    logic admit_here;
    logic readout_here;
    logic slice_new;
    logic early_new;

    assign admit_here   = advance && admit_slot == SLOT_W'(slot);
    assign readout_here = readout_read && readout_slot == SLOT_W'(slot);
    assign slice_new    = !(|(slice_mask[slot] & slice_bit));
    assign early_new    = !(|(early_set[slot] & slice_bit));

    always_ff @(posedge clk) begin
      if (logic_reset) begin
        slice_mask[slot]    <= '0;
        early_set[slot]     <= '0;
        sum_valid[slot]     <= 1'b0;
        failed[slot]        <= 1'b0;
        early_loaded[slot]  <= 1'b0;
        failed_loaded[slot] <= 1'b0;
      end else if (readout_here) begin
        slice_mask[slot]    <= failed[slot] ? '1 : early_set[slot];
        early_set[slot]     <= '0;
        sum_valid[slot]     <= 1'b0;
        early_loaded[slot]  <= !failed[slot] && (|early_set[slot]);
        failed_loaded[slot] <= failed[slot];
      end else if (admit_here) begin
        slice_mask[slot] <= slice_mask[slot] | slice_bit;
        sum_valid[slot]  <= sum_valid[slot] || slice_new;
        if (!slice_new) begin
          early_set[slot] <= early_set[slot] | slice_bit;
        end
        failed[slot] <= failed[slot] || (!slice_new && !early_new);
      end
    end
  end

  // head slot status
  assign head_complete      = &slice_mask[head_slot];
  assign head_sum_valid     = sum_valid[head_slot];
  assign head_early_loaded  = early_loaded[head_slot];
  assign head_failed_loaded = failed_loaded[head_slot];

  // read-modify-write stage
  always_ff @(posedge clk) begin
    if (logic_reset) begin
      update_valid <= 1'b0;
    end else begin
      update_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    update_slot    <= admit_slot;
    update_count   <= admit_count;
    update_forward <= update_valid && update_slot == admit_slot;
    update_stored  <= sum_valid[admit_slot] && !(update_valid && update_slot == admit_slot);
  end

  // The store's read data arrives late, so it goes straight into its own
  // adder and the base is chosen after the add. The forward and zero cases
  // start from flops.
  assign read_sum   = store_data[SUM_W-1:0] + SUM_W'(update_count);
  assign early_sum  = update_forward ? forward_sum + SUM_W'(update_count) : SUM_W'(update_count);
  assign update_sum = update_stored ? read_sum : early_sum;

  // The forward value loads every cycle to keep an enable off the adder
  // output. It is read only in the cycle after a valid update.
  always_ff @(posedge clk) begin
    forward_sum <= update_sum;
  end

  // merged-count store
  oqa_ram_1r1w_128x64 u_store (
    .clk           (clk),
    .read_enable   (readout_read || admit_valid),
    .read_address  (readout_read ? readout_slot : admit_slot),
    .read_data     (store_data),
    .write_enable  (update_valid),
    .write_address (update_slot),
    .write_data    ({{PAD_W{1'b0}}, update_sum})
  );

  assign stored_sum = store_data[SUM_W-1:0];

endmodule
