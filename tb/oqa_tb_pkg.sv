// ============================================================================
// oqa_tb_pkg.sv : testbench traffic generator and stimulus queues
// ============================================================================

package oqa_tb_pkg;

  import oqa_pkg::*;

  typedef struct {
    bit [6:0]  slot;
    bit [63:0] mask;
    bit [1:0]  marker;
    int        gap;
    int        tag;
  } report_item_t;

  typedef struct {
    bit [1:0]  op;
    bit [6:0]  slot;
    bit [47:0] addr;
    int        gap;
  } command_item_t;

  // The stimulus functions live in a class so that the simulator builds each
  // of them once instead of inlining it into every test.
  class oqa_tb_traffic;

    report_item_t    pipe_queue    [PIPES][$];
    command_item_t   command_queue[$];
    bit              slot_busy     [SLOTS];
    longint          pushed_count  [SLOTS][SLICES];
    int              query_serial;
    longint unsigned random_state;
    int              random_slot_low;
    int              random_slot_high;

    function new();
      random_state     = 64'h9E37_79B9_7F4A_7C15;
      query_serial     = 0;
      random_slot_low  = 0;
      random_slot_high = 15;
      clear_bookkeeping();
    endfunction

    // ========================================================================
    // Random numbers
    // ========================================================================

    function void seed(int value);
      random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(value) * 64'h0000_0100_0000_01B3);
    endfunction

    function int unsigned rand32();
      random_state ^= random_state << 13;
      random_state ^= random_state >> 7;
      random_state ^= random_state << 17;
      return random_state[31:0];
    endfunction

    function int rand_range(int low, int high);
      if (high <= low) return low;
      return low + int'(rand32() % (high - low + 1));
    endfunction

    function bit chance(int percent);
      return int'(rand32() % 100) < percent;
    endfunction

    function bit [63:0] random_mask();
      case (rand_range(0, 15))
        0:       return 64'h0;
        1:       return '1;
        2:       return 64'h0000_0000_0000_000F;
        default: return {rand32(), rand32()};
      endcase
    endfunction

    // ========================================================================
    // Bookkeeping
    // ========================================================================

    function void clear_bookkeeping();
      for (int t = 0; t < SLOTS; t++) begin
        slot_busy[t] = 1'b0;
        for (int s = 0; s < SLICES; s++) pushed_count[t][s] = 0;
      end
    endfunction

    function void flush();
      foreach (pipe_queue[p]) pipe_queue[p].delete();
      command_queue.delete();
    endfunction

    function longint pushed_total(int slot);
      longint total = 0;
      for (int s = 0; s < SLICES; s++) total += pushed_count[slot][s];
      return total;
    endfunction

    function bit queues_empty();
      foreach (pipe_queue[p]) if (pipe_queue[p].size() > 0) return 1'b0;
      return 1'b1;
    endfunction

    function string describe(bit [PIPES-1:0] valid);
      string text = "pipes waiting:";
      for (int p = 0; p < PIPES; p++) begin
        if (pipe_queue[p].size() > 0 || valid[p])
          text = {text, $sformatf(" %0d:%0d%s", p, pipe_queue[p].size(), valid[p] ? "v" : "")};
      end
      return text;
    endfunction

    // ========================================================================
    // Reports and commands
    // ========================================================================

    function bit [47:0] next_address();
      query_serial++;
      return 48'h0000_8000_0000 + 48'(query_serial) * 48'd8;
    endfunction

    function void push_report(int p, int slot, bit [1:0] marker, bit [63:0] mask, int gap = 0, int tag = 0);
      report_item_t item;
      item.slot   = 7'(slot);
      item.mask   = mask;
      item.marker = marker;
      item.gap    = gap;
      item.tag    = tag;
      pipe_queue[p].push_back(item);
      pushed_count[slot][p / PIPES_PER_SLICE] += $countones(mask);
    endfunction

    function void push_command(bit [1:0] op, int slot, bit [47:0] addr, int gap = 0);
      command_item_t item;
      item.op   = op;
      item.slot = 7'(slot);
      item.addr = addr;
      item.gap  = gap;
      command_queue.push_back(item);
    endfunction

    function void push_begin(int slot, bit predicate = 1'b0, int gap = 0);
      push_command(predicate ? OP_BEGIN_PREDICATE : OP_BEGIN_COUNT, slot, next_address(), gap);
    endfunction

    // one use of a slot on one pipe: a begin, count reports, an end
    function void push_use(int p, int slot, int count, int gap_max = 0, bit with_begin = 1'b1, bit with_end = 1'b1);
      bit [1:0] marker;
      for (int i = 0; i < count; i++) begin
        marker = '0;
        if (i == 0 && with_begin) marker[MARK_BEGIN] = 1'b1;
        if (i == count - 1 && with_end) marker[MARK_END] = 1'b1;
        push_report(p, slot, marker, random_mask(), (gap_max > 0) ? rand_range(0, gap_max) : 0);
      end
    endfunction

    function void push_slice_use(int slice, int slot, int count, int gap_max = 0);
      for (int l = 0; l < PIPES_PER_SLICE; l++) push_use(slice * PIPES_PER_SLICE + l, slot, count, gap_max);
    endfunction

    function void push_slice_open(int slice, int slot, int count);
      for (int l = 0; l < PIPES_PER_SLICE; l++) push_use(slice * PIPES_PER_SLICE + l, slot, count, 0, 1'b1, 1'b0);
    endfunction

    function void push_slice_end(int slice, int slot);
      for (int l = 0; l < PIPES_PER_SLICE; l++) push_report(slice * PIPES_PER_SLICE + l, slot, 2'b10, random_mask());
    endfunction

    function void push_slice_one(int slice, int slot, bit [63:0] mask);
      for (int l = 0; l < PIPES_PER_SLICE; l++) push_report(slice * PIPES_PER_SLICE + l, slot, 2'b11, mask);
    endfunction

    function void push_all_open(int slot, int count);
      for (int p = 0; p < PIPES; p++) push_use(p, slot, count, 0, 1'b1, 1'b0);
    endfunction

    function void push_all_use(int slot, int count, int gap_max = 0);
      for (int p = 0; p < PIPES; p++) push_use(p, slot, count, gap_max);
    endfunction

    function void push_all_end(int slot, int tag = 0);
      for (int p = 0; p < PIPES; p++) push_report(p, slot, 2'b10, random_mask(), 0, tag);
    endfunction

    function void push_all_one(int slot);
      for (int p = 0; p < PIPES; p++) push_report(p, slot, 2'b11, random_mask());
    endfunction

    function void push_query(int slot, int count, bit predicate = 1'b0, int gap_max = 0);
      push_begin(slot, predicate);
      push_all_use(slot, count, gap_max);
    endfunction

    // ========================================================================
    // Random batches
    // ========================================================================

    function int pick_free_slot();
      int slot;
      for (int tries = 0; tries < 64; tries++) begin
        slot = rand_range(random_slot_low, random_slot_high);
        if (!slot_busy[slot]) return slot;
      end
      for (slot = random_slot_low; slot <= random_slot_high; slot++) begin
        if (!slot_busy[slot]) return slot;
      end
      return -1;
    endfunction

    // A batch of queries on free slots. Each pipe runs every query of the
    // batch as one use, the uses interleaved at random, each in its order.
    function void push_random_batch(int queries, int reports_max, int gap_max, bit error_commands);
      int        slots[$];
      int        order[$];
      int        length[$];
      int        sent[$];
      int        slot;
      int        q;
      int        total;
      bit [1:0]  marker;
      bit [47:0] addr;

      for (int i = 0; i < queries; i++) begin
        slot = pick_free_slot();
        if (slot < 0) break;
        slot_busy[slot] = 1'b1;
        slots.push_back(slot);
      end
      if (slots.size() == 0) return;

      // commands in a random order, a reserved op or unaligned address now and then
      order = slots;
      order.shuffle();
      foreach (order[i]) begin
        if (error_commands && chance(5)) push_command(2'(rand_range(2, 3)), rand_range(0, SLOTS - 1), next_address(), rand_range(0, 3));
        addr = next_address();
        if (error_commands && chance(5)) addr[2:0] = 3'(rand_range(1, 7));
        push_command(chance(25) ? OP_BEGIN_PREDICATE : OP_BEGIN_COUNT, order[i], addr, rand_range(0, 4));
      end

      for (int p = 0; p < PIPES; p++) begin
        length.delete();
        sent.delete();
        total = 0;
        foreach (slots[i]) begin
          length.push_back(rand_range(1, reports_max));
          sent.push_back(0);
          total += length[i];
        end
        while (total > 0) begin
          q = rand_range(0, slots.size() - 1);
          while (sent[q] == length[q]) q = (q + 1) % slots.size();
          marker = '0;
          if (sent[q] == 0) marker[MARK_BEGIN] = 1'b1;
          if (sent[q] == length[q] - 1) marker[MARK_END] = 1'b1;
          push_report(p, slots[q], marker, random_mask(), chance(20) ? rand_range(0, gap_max) : 0);
          sent[q]++;
          total--;
        end
      end
    endfunction

  endclass

endpackage
