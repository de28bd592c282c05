// ============================================================================
// oqa_merge_accumulator.sv : merged-count store and slot completion state
// ============================================================================

module oqa_merge_accumulator
  import oqa_pkg::*;
(
  input  logic              clk,
  input  logic              logic_reset,
  input  logic              test_mode,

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

  localparam int PAD_W       = WORD_W - SUM_W;
  localparam int GROUP_SLOTS = 8;
  localparam int GROUPS      = SLOTS / GROUP_SLOTS;
  localparam int GROUP_W     = SLOT_W - $clog2(GROUP_SLOTS);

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

  // slot state, in groups behind a clock gate each
  // A group's slot state changes only at reset, at a readout of one of its
  // slots or at a partial admitted to one of them. The enable takes
  // admit_valid in place of advance to keep readout_read off that term, and
  // it covers both terms together although the merge never drives both.
  // Each slot classifies the partial from its own flops, so the wide lookup
  // above only feeds the flags and the store stage. Readout and admission
  // never act in the same cycle, because the readout's store read holds the
  // admitted partial for that cycle.
  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    logic readout_group;
    logic admit_group;
    logic group_clk;

    assign readout_group = readout_read && readout_slot[SLOT_W-1 -: GROUP_W] == GROUP_W'(group);
    assign admit_group   = admit_valid && admit_slot[SLOT_W-1 -: GROUP_W] == GROUP_W'(group);

    oqa_clock_gate u_gate (
      .clk       (clk),
      .enable    (logic_reset || readout_group || admit_group),
      .test_mode (test_mode),
      .gated_clk (group_clk)
    );

    for (genvar index = 0; index < GROUP_SLOTS; index++) begin : g_slot
      localparam int SLOT = group * GROUP_SLOTS + index;

      logic              admit_here;
      logic              readout_here;
      logic              slice_new;
      logic              early_new;
      logic [SLICES-1:0] slot_mask;
      logic [SLICES-1:0] slot_early_set;
      logic              slot_sum_valid;
      logic              slot_failed;
      logic              slot_early_loaded;
      logic              slot_failed_loaded;

      assign admit_here   = advance && admit_slot == SLOT_W'(SLOT);
      assign readout_here = readout_read && readout_slot == SLOT_W'(SLOT);
      assign slice_new    = !(|(slot_mask & slice_bit));
      assign early_new    = !(|(slot_early_set & slice_bit));

      always_ff @(posedge group_clk) begin
        if (logic_reset) begin
          slot_mask          <= '0;
          slot_early_set     <= '0;
          slot_sum_valid     <= 1'b0;
          slot_failed        <= 1'b0;
          slot_early_loaded  <= 1'b0;
          slot_failed_loaded <= 1'b0;
        end else if (readout_here) begin
          slot_mask          <= slot_failed ? '1 : slot_early_set;
          slot_early_set     <= '0;
          slot_sum_valid     <= 1'b0;
          slot_early_loaded  <= !slot_failed && (|slot_early_set);
          slot_failed_loaded <= slot_failed;
        end else if (admit_here) begin
          slot_mask      <= slot_mask | slice_bit;
          slot_sum_valid <= slot_sum_valid || slice_new;
          if (!slice_new) begin
            slot_early_set <= slot_early_set | slice_bit;
          end
          slot_failed <= slot_failed || (!slice_new && !early_new);
        end
      end

      assign slice_mask[SLOT]    = slot_mask;
      assign early_set[SLOT]     = slot_early_set;
      assign sum_valid[SLOT]     = slot_sum_valid;
      assign failed[SLOT]        = slot_failed;
      assign early_loaded[SLOT]  = slot_early_loaded;
      assign failed_loaded[SLOT] = slot_failed_loaded;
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

  // The update and forward registers feed the store's write pins with
  // update_valid, so they stay on the free clock: a clock gate's delay would
  // spread their arrivals past the store's 20 ps window.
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
    .test_mode     (test_mode),
    .read_enable   (readout_read || admit_valid),
    .read_address  (readout_read ? readout_slot : admit_slot),
    .read_data     (store_data),
    .write_enable  (update_valid),
    .write_address (update_slot),
    .write_data    ({{PAD_W{1'b0}}, update_sum})
  );

  assign stored_sum = store_data[SUM_W-1:0];

endmodule
