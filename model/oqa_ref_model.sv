// ============================================================================
// oqa_ref_model.sv : transaction-level reference model of Botein-OQA
// ============================================================================

package oqa_ref_model_pkg;

  import oqa_pkg::*;

  // ==========================================================================
  // Transactions
  // ==========================================================================

  typedef struct {
    int          pipe;
    int          slot;
    bit [63:0]   mask;
    bit [1:0]    marker;
  } report_t;

  typedef struct {
    int          slot;
    bit [47:0]   addr;
    bit [63:0]   data;
  } write_t;

  typedef struct {
    int          slot;
    bit          predicate;
    bit [47:0]   addr;
  } query_t;

  typedef struct {
    bit [1:0]    op;
    int          slot;
    bit [47:0]   addr;
  } command_t;

  typedef struct {
    int          slot;
    bit [3:0]    id;
  } sent_t;

  typedef struct {
    bit [15:0]   value;
    longint      limit;
  } attributes_t;

  // ==========================================================================
  // Model
  // ==========================================================================

  class oqa_ref_model;

    int lanes;

    // lanes and marker tracker, per slice
    bit [47:0]   partial   [SLICES][PIPES_PER_SLICE][SLOTS];
    bit          ended     [SLICES][PIPES_PER_SLICE][SLOTS];
    bit          ahead     [SLICES][PIPES_PER_SLICE][SLOTS];
    bit          excluded  [SLICES][PIPES_PER_SLICE][SLOTS];
    bit          skip      [SLICES][PIPES_PER_SLICE][SLOTS];
    bit          open_use  [SLICES][PIPES_PER_SLICE][SLOTS];

    // merge
    bit [SLICES-1:0] slice_mask   [SLOTS];
    bit [SLICES-1:0] early        [SLOTS];
    bit              sum_valid    [SLOTS];
    bit [52:0]       sum          [SLOTS];
    bit              failed       [SLOTS];
    bit              failed_done  [SLOTS];
    bit              early_loaded [SLOTS];
    bit              in_flight    [SLOTS];
    query_t          order[$];

    // commands accepted and not yet taken by the command unit
    command_t        path[$];
    int              path_peak;

    // predicted writes, by channel, and writes awaiting their response
    write_t      expect_aw[$];
    write_t      expect_w[$];
    sent_t       expect_b[$];
    longint      aw_serial;
    longint      begins_accepted;

    // CONFIG attributes that the next AW may carry, oldest first, each up
    // to a count of writes (limit, -1 while unbounded)
    attributes_t attributes[$];

    // register file
    bit [31:0]   config_reg;
    bit [7:0]    err_flags;
    bit [6:0]    err_slot [ERR_KINDS];
    bit [4:0]    err_pipe [ERR_KINDS];
    bit [31:0]   results;
    int          outstanding;
    bit [7:0]    irq_enable;

    // statistics
    longint      reports;
    int          closes [SLICES];
    int          partials_admitted;
    int          partials_dropped;
    int          readouts;

    function new(int lanes_in);
      lanes = lanes_in;
      reset_core();
    endfunction

    // ========================================================================
    // Core reset
    // ========================================================================

    function void reset_core();
      foreach (partial[s, l, t]) begin
        partial[s][l][t]  = '0;
        ended[s][l][t]    = 1'b0;
        ahead[s][l][t]    = 1'b0;
        excluded[s][l][t] = 1'b0;
        skip[s][l][t]     = 1'b0;
        open_use[s][l][t] = 1'b0;
      end
      for (int t = 0; t < SLOTS; t++) begin
        slice_mask[t]   = '0;
        early[t]        = '0;
        sum_valid[t]    = 1'b0;
        sum[t]          = '0;
        failed[t]       = 1'b0;
        failed_done[t]  = 1'b0;
        early_loaded[t] = 1'b0;
        in_flight[t]    = 1'b0;
      end
      order.delete();
      path.delete();
      path_peak = 0;
      expect_aw.delete();
      expect_w.delete();
      expect_b.delete();
      aw_serial   = 0;
      begins_accepted = 0;
      config_reg  = 32'h0000_0030;
      config_history_reset();
      err_flags   = '0;
      foreach (err_slot[k]) begin
        err_slot[k] = '0;
        err_pipe[k] = '0;
      end
      results     = '0;
      outstanding = 0;
      irq_enable  = '0;
    endfunction

    // ========================================================================
    // Error flags
    // ========================================================================

    function void flag(int kind, int slot, int pipe = 0);
      if (!err_flags[kind]) begin
        err_flags[kind] = 1'b1;
        err_slot[kind]  = 7'(slot);
        err_pipe[kind]  = 5'(pipe);
      end
    endfunction

    // ========================================================================
    // Pipe reports
    // ========================================================================

    // The model closes a slot as soon as its row is full, so a begin that the
    // design holds for its own end or for the close meets the same row here.
    // A begin that meets another pipe's end still in its lane can go either
    // way in the design, and so can a report without a marker that meets the
    // last end of its slot's row. The tests keep them apart in time.
    function void pipe_report(int pipe, int slot, bit [63:0] mask, bit [1:0] marker);
      report_t r;
      r.pipe   = pipe;
      r.slot   = slot;
      r.mask   = mask;
      r.marker = marker;
      accumulate(r);
    endfunction

    function void accumulate(report_t r);
      int slice = r.pipe / PIPES_PER_SLICE;
      int local_pipe = r.pipe % PIPES_PER_SLICE;
      int lane = local_pipe % lanes;
      bit skipped;
      bit row_full;

      reports++;

      // early reuse: a begin that finds the pipe's end still recorded
      skipped = skip[slice][local_pipe][r.slot] || (r.marker[MARK_BEGIN] && ended[slice][local_pipe][r.slot]);
      if (!skipped) partial[slice][lane][r.slot] = partial[slice][lane][r.slot] + 48'($countones(r.mask));

      // begin is taken ahead of end when both are set
      if (r.marker[MARK_BEGIN]) begin
        if (open_use[slice][local_pipe][r.slot] || skipped) flag(ERR_DOUBLE_BEGIN, r.slot, r.pipe);
        open_use[slice][local_pipe][r.slot] = 1'b1;
        skip[slice][local_pipe][r.slot]     = skipped;
      end

      if (r.marker[MARK_END]) begin
        if (!open_use[slice][local_pipe][r.slot]) flag(ERR_END_NO_BEGIN, r.slot, r.pipe);
        open_use[slice][local_pipe][r.slot] = 1'b0;
        skip[slice][local_pipe][r.slot]     = 1'b0;

        // A skipped run's end is kept for the next use while the previous
        // use is open. A second one comes from a pipe two uses ahead, which
        // then stays out of the slot in its slice until rst_n, with its
        // ended bit held set through every close.
        if (skipped && ended[slice][local_pipe][r.slot]) begin
          if (ahead[slice][local_pipe][r.slot]) begin
            flag(ERR_DOUBLE_END, r.slot, r.pipe);
            excluded[slice][local_pipe][r.slot] = 1'b1;
          end
          ahead[slice][local_pipe][r.slot] = 1'b1;
        end else begin
          if (ended[slice][local_pipe][r.slot]) flag(ERR_DOUBLE_END, r.slot, r.pipe);
          ended[slice][local_pipe][r.slot] = 1'b1;

          row_full = 1'b1;
          for (int l = 0; l < PIPES_PER_SLICE; l++) row_full &= ended[slice][l][r.slot];
          if (row_full) close(slice, r.slot);
        end
      end
    endfunction

    // ========================================================================
    // Slice close
    // ========================================================================

    function void close(int slice, int slot);
      bit [50:0] total = '0;
      for (int l = 0; l < lanes; l++) begin
        total += 51'(partial[slice][l][slot]);
        partial[slice][l][slot] = '0;
      end
      for (int l = 0; l < PIPES_PER_SLICE; l++) begin
        ended[slice][l][slot] = ahead[slice][l][slot] || excluded[slice][l][slot];
        ahead[slice][l][slot] = 1'b0;
      end
      closes[slice]++;
      merge_partial(slice, slot, total);
    endfunction

    // ========================================================================
    // Merge
    // ========================================================================

    // The first matching row applies: a clear slice bit admits, a set one
    // drops the partial with kind 3 while the slot is failing or failed,
    // fails the slot on a second early partial, and else sets the early bit.
    // A failed slot's mask is full, so it never admits.
    function void merge_partial(int slice, int slot, bit [50:0] count);
      if (!failed_done[slot] && !slice_mask[slot][slice]) begin
        partials_admitted++;
        slice_mask[slot][slice] = 1'b1;
        sum[slot]       = (sum_valid[slot] ? sum[slot] : 53'd0) + 53'(count);
        sum_valid[slot] = 1'b1;
      end else if (failed[slot] || early[slot][slice]) begin
        partials_dropped++;
        failed[slot] = 1'b1;
        flag(ERR_FAILED_SLOT, slot);
      end else begin
        partials_dropped++;
        early[slot][slice] = 1'b1;
        flag(ERR_EARLY_PARTIAL, slot);
      end
      settle();
    endfunction

    // ========================================================================
    // Commands
    // ========================================================================

    // Commands keep their order in the path. A BEGIN to a slot in flight
    // stays at its head, and every command behind it waits, until that
    // slot's result has been read out.
    function void command(bit [1:0] op, int slot, bit [47:0] addr);
      command_t c;
      c.op   = op;
      c.slot = slot;
      c.addr = addr;
      path.push_back(c);
      if (op <= OP_BEGIN_PREDICATE) begins_accepted++;
      if (path.size() > path_peak) path_peak = path.size();
      settle();
    endfunction

    function bit head_waits();
      return path.size() > 0 && path[0].op <= OP_BEGIN_PREDICATE && in_flight[path[0].slot];
    endfunction

    function void take_command(command_t c);
      query_t q;
      if (c.op > OP_BEGIN_PREDICATE) begin
        flag(ERR_RESERVED_OP, c.slot);
        return;
      end
      if (c.addr[2:0] != 3'b000) flag(ERR_UNALIGNED, c.slot);
      q.slot          = c.slot;
      q.predicate     = (c.op == OP_BEGIN_PREDICATE);
      q.addr          = {c.addr[47:3], 3'b000};
      order.push_back(q);
      in_flight[c.slot] = 1'b1;
    endfunction

    // commands and readouts until neither can move
    function void settle();
      bit moved;
      do begin
        moved = 1'b0;
        while (path.size() > 0 && !head_waits()) begin
          take_command(path.pop_front());
          moved = 1'b1;
        end
        while (head_complete()) begin
          readout_head();
          moved = 1'b1;
        end
      end while (moved);
    endfunction

    // commands accepted behind a waiting BEGIN
    function int path_behind();
      return head_waits() ? path.size() - 1 : 0;
    endfunction

    // ========================================================================
    // Result readout in begin order
    // ========================================================================

    function bit head_complete();
      query_t q;
      if (order.size() == 0) return 1'b0;
      q = order[0];
      return failed_done[q.slot] || (slice_mask[q.slot] == '1);
    endfunction

    function void readout_head();
      query_t    q = order.pop_front();
      write_t    w;
      bit [52:0] value = sum_valid[q.slot] ? sum[q.slot] : 53'd0;

      // The readout of a failing slot is normal and leaves it failed, with
      // its early set dropped. Every later BEGIN to it is written as 0.
      if (failed_done[q.slot]) begin
        value = '0;
        flag(ERR_FAILED_SLOT, q.slot);
      end else if (early_loaded[q.slot]) begin
        flag(ERR_EARLY_PARTIAL, q.slot);
      end
      if (failed[q.slot]) begin
        failed_done[q.slot] = 1'b1;
        early[q.slot]       = '1;
      end

      w.slot = q.slot;
      w.addr = q.addr;
      w.data = q.predicate ? 64'(value != 0) : 64'(value);
      expect_aw.push_back(w);
      expect_w.push_back(w);

      early_loaded[q.slot] = (early[q.slot] != '0) && !failed_done[q.slot];
      slice_mask[q.slot]   = early[q.slot];
      early[q.slot]        = '0;
      sum_valid[q.slot]    = 1'b0;
      in_flight[q.slot]    = 1'b0;
      readouts++;
    endfunction

    // ========================================================================
    // AXI write port
    // ========================================================================

    function bit take_aw(bit [3:0] id, output write_t w);
      sent_t s;
      if (expect_aw.size() == 0) return 1'b0;
      w = expect_aw.pop_front();
      s.slot = w.slot;
      s.id   = id;
      expect_b.push_back(s);
      aw_serial++;
      results++;
      outstanding++;
      return 1'b1;
    endfunction

    function bit take_w(output write_t w);
      if (expect_w.size() == 0) return 1'b0;
      w = expect_w.pop_front();
      return 1'b1;
    endfunction

    // AXI4 keeps the order of responses only within one ID, so a response
    // belongs to the oldest outstanding write of its ID. A response whose ID
    // no outstanding write carries is given to the oldest write.
    function bit take_b(bit [1:0] resp, bit [3:0] id, output int slot);
      int index = 0;
      if (expect_b.size() == 0) return 1'b0;
      for (int i = expect_b.size() - 1; i >= 0; i--) begin
        if (expect_b[i].id == id) index = i;
      end
      slot = expect_b[index].slot;
      expect_b.delete(index);
      outstanding--;
      if (resp != 2'b00) flag(ERR_AXI_RESPONSE, slot);
      return 1'b1;
    endfunction

    function int writes_pending();
      return expect_aw.size() + expect_w.size();
    endfunction

    function string describe();
      string text;
      text = $sformatf("model: %0d slots in flight, %0d commands in the path, %0d writes due",
                       order.size(), path.size(), expect_aw.size());
      if (order.size() > 0)
        text = {text, $sformatf(", head slot %0d mask %b early %b failed %b", order[0].slot, slice_mask[order[0].slot],
                                early[order[0].slot], failed[order[0].slot])};
      return text;
    endfunction

    function int slots_in_flight();
      return order.size();
    endfunction

    // ========================================================================
    // Register file
    // ========================================================================

    function bit [31:0] reg_read(bit [11:0] addr);
      int kind;
      case (addr)
        12'h000: return {16'h4F51, 8'(SLICES), 8'(lanes)};
        12'h004: return config_reg;
        12'h008: return {24'h0, err_flags};
        12'h00C: return results;
        12'h010: return {20'h0, 4'(outstanding), 8'(order.size())};
        12'h014: return {24'h0, irq_enable};
        default: begin
          if (addr >= 12'h040 && addr < 12'h060 && addr[1:0] == 2'b00) begin
            kind = (addr - 12'h040) / 4;
            return {err_flags[kind], 18'h0, err_pipe[kind], 1'b0, err_slot[kind]};
          end
          return 32'h0;
        end
      endcase
    endfunction

    function void reg_write(bit [11:0] addr, bit [31:0] data);
      case (addr)
        12'h004: begin
          config_change(data & 32'h0000_F7FF);
          config_reg = data & 32'h0000_F7FF;
        end
        12'h008: err_flags  = err_flags & ~data[7:0];
        12'h014: irq_enable = data[7:0];
        default: ;
      endcase
    endfunction

    // Condition of the error interrupt (the Interface specification, section
    // 7.4). apb_irq follows it after one clk cycle and two to three pclk
    // cycles, so the bench compares the pin with it at quiet times.
    function bit irq_condition();
      return |(err_flags & irq_enable);
    endfunction

    // ========================================================================
    // Write attributes across a CONFIG change
    // ========================================================================

    function void config_history_reset();
      attributes_t entry;
      entry.value = config_reg[15:0];
      entry.limit = -1;
      attributes.delete();
      attributes.push_back(entry);
    endfunction

    // A write carries CONFIG as it stands when it is loaded for its AW
    // handshake, never before its readout, so a change made with no write
    // outstanding reaches every write read out after it. With writes
    // outstanding it reaches the write of the first BEGIN accepted after
    // the CONFIG write at the latest. Both bounds count writes, one for
    // each accepted BEGIN in their order.
    function void config_change(bit [31:0] value);
      attributes_t entry;
      longint      bound;
      if (value[15:0] == config_reg[15:0]) return;
      bound = (outstanding == 0) ? aw_serial + expect_aw.size() : begins_accepted;
      foreach (attributes[i]) begin
        if (attributes[i].limit < 0 || attributes[i].limit > bound) attributes[i].limit = bound;
      end
      entry.value = value[15:0];
      entry.limit = -1;
      attributes.push_back(entry);
    endfunction

    // Whether the next AW may carry these attributes, packed as in CONFIG.
    // The values older than the one it carries are dropped.
    function bit attributes_allowed(bit [15:0] value);
      for (int i = attributes.size() - 2; i >= 0; i--) begin
        if (attributes[i].limit >= 0 && aw_serial >= attributes[i].limit) attributes.delete(i);
      end
      for (int i = 0; i < attributes.size(); i++) begin
        if (attributes[i].value == value) begin
          repeat (i) void'(attributes.pop_front());
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    function bit [3:0] awid();
      return config_reg[3:0];
    endfunction

    function bit [3:0] awcache();
      return config_reg[7:4];
    endfunction

    function bit [2:0] awprot();
      return config_reg[10:8];
    endfunction

    function bit [3:0] awqos();
      return config_reg[15:12];
    endfunction

  endclass

endpackage
