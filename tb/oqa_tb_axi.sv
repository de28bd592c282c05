// ============================================================================
// oqa_tb_axi.sv : AXI4 write subordinate and protocol checks
// ============================================================================

module oqa_tb_axi (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        check_enable,
  input  logic        core_active,
  input  logic        awvalid,
  output logic        awready,
  input  logic [47:0] awaddr,
  input  logic [3:0]  awid,
  input  logic [7:0]  awlen,
  input  logic [2:0]  awsize,
  input  logic [1:0]  awburst,
  input  logic        awlock,
  input  logic [3:0]  awcache,
  input  logic [2:0]  awprot,
  input  logic [3:0]  awqos,
  input  logic        wvalid,
  output logic        wready,
  input  logic [63:0] wdata,
  input  logic [7:0]  wstrb,
  input  logic        wlast,
  output logic        bvalid,
  input  logic        bready,
  output logic [3:0]  bid,
  output logic [1:0]  bresp
);

  // ==========================================================================
  // Settings
  // ==========================================================================

  int              aw_ready_percent = 100;
  int              w_ready_percent  = 100;
  int              b_delay_min      = 0;
  int              b_delay_max      = 0;
  bit              b_hold           = 1'b0;
  int              error_percent    = 0;
  bit [1:0]        forced_resp [int];
  bit [3:0]        response_order[$];
  longint unsigned random_state     = 64'h2545_F491_4F6C_DD1D;

  // ==========================================================================
  // State
  // ==========================================================================

  typedef struct {
    int       index;
    bit [3:0] id;
    bit [1:0] resp;
    longint   due;
  } response_t;

  longint     cycle           = 0;
  int         aw_count        = 0;
  int         w_count         = 0;
  int         b_count         = 0;
  int         created         = 0;
  int         b_position      = 0;
  bit         b_ordered       = 1'b0;
  int         outstanding     = 0;
  int         aw_presented    = 0;
  int         w_presented     = 0;
  int         errors          = 0;
  bit [3:0]   aw_ids[$];
  response_t  responses[$];

  logic        awready_q = 1'b0;
  logic        wready_q  = 1'b0;
  logic        bvalid_q  = 1'b0;
  logic [3:0]  bid_q     = '0;
  logic [1:0]  bresp_q   = '0;

  // previous cycle, for the stability checks
  logic        aw_waiting = 1'b0;
  logic        w_waiting  = 1'b0;
  logic        awvalid_d  = 1'b0;
  logic        wvalid_d   = 1'b0;
  logic        aw_taken_d = 1'b0;
  logic        w_taken_d  = 1'b0;
  logic [76:0] aw_fields_d = '0;
  logic [72:0] w_fields_d  = '0;

  // the subordinate is reset together with the core
  assign awready = awready_q && rst_n;
  assign wready  = wready_q && rst_n;
  assign bvalid  = bvalid_q && rst_n;
  assign bid     = bid_q;
  assign bresp   = bresp_q;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[31:0];
  endfunction

  function automatic bit chance(int percent);
    return (next_random() % 100) < percent;
  endfunction

  function automatic void error(string text);
    errors++;
    if (errors <= 20) $display("ERROR %0.3f ns axi: %s", $realtime / 1ns, text);
  endfunction

  function automatic bit [1:0] response_for(int index);
    if (forced_resp.exists(index)) return forced_resp[index];
    if (error_percent > 0 && chance(error_percent)) return chance(50) ? 2'b10 : 2'b11;
    return 2'b00;
  endfunction

  // response of write number index, counted in AW order from reset, also
  // when the response is already queued
  function automatic void set_response(int index, bit [1:0] resp);
    forced_resp[index] = resp;
    foreach (responses[i]) if (responses[i].index == index) responses[i].resp = resp;
  endfunction

  // Responses leave in write order. While response_order holds IDs, the
  // next response is the oldest one of the ID at its head, even under
  // b_hold, and it may pass older responses of other IDs.
  function automatic int next_response();
    if (response_order.size() == 0) return (responses.size() > 0) ? 0 : -1;
    foreach (responses[i]) if (responses[i].id == response_order[0]) return i;
    return -1;
  endfunction

  // ==========================================================================
  // Handshakes and responses
  // ==========================================================================

  wire aw_take = awvalid && awready;
  wire w_take  = wvalid && wready;
  wire b_take  = bvalid && bready;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      awready_q   <= 1'b0;
      wready_q    <= 1'b0;
      bvalid_q    <= 1'b0;
      aw_count    <= 0;
      w_count     <= 0;
      b_count     <= 0;
      created     <= 0;
      outstanding <= 0;
      aw_ids.delete();
      responses.delete();
      response_order.delete();
      b_ordered   = 1'b0;
      aw_waiting  <= 1'b0;
      w_waiting   <= 1'b0;
      awvalid_d   <= 1'b0;
      wvalid_d    <= 1'b0;
      aw_taken_d  <= 1'b0;
      w_taken_d   <= 1'b0;
      aw_presented <= 0;
      w_presented  <= 0;
    end else begin
      int        aw_next;
      int        w_next;
      int        out_next;
      int        created_next;
      int        pick;
      response_t r;

      aw_next  = aw_count;
      w_next   = w_count;
      out_next = outstanding;
      cycle   <= cycle + 1;

      if (aw_take) begin
        aw_ids.push_back(awid);
        aw_next = aw_count + 1;
        out_next = out_next + 1;
      end
      if (w_take) w_next = w_count + 1;

      // a write is answered once both of its halves are in
      created_next = created;
      while (created_next < aw_next && created_next < w_next) begin
        r.index = created_next;
        r.id    = aw_ids.pop_front();
        r.resp  = response_for(created_next);
        r.due   = cycle + b_delay_min + ((b_delay_max > b_delay_min) ? (next_random() % (b_delay_max - b_delay_min + 1)) : 0);
        responses.push_back(r);
        created_next++;
      end
      created <= created_next;

      if (b_take) begin
        responses.delete(b_position);
        if (b_ordered) void'(response_order.pop_front());
        b_count  <= b_count + 1;
        out_next = out_next - 1;
      end

      aw_count    <= aw_next;
      w_count     <= w_next;
      outstanding <= out_next;
      if (check_enable && out_next > 8) error($sformatf("%0d writes outstanding", out_next));

      // response channel, the one taken already removed
      if (!bvalid_q || b_take) begin
        pick = next_response();
        if (pick >= 0 && (!b_hold || response_order.size() > 0) && responses[pick].due <= cycle) begin
          bvalid_q   <= 1'b1;
          bid_q      <= responses[pick].id;
          bresp_q    <= responses[pick].resp;
          b_position = pick;
          b_ordered  = response_order.size() > 0;
        end else begin
          bvalid_q <= 1'b0;
        end
      end

      awready_q <= chance(aw_ready_percent);
      wready_q  <= chance(w_ready_percent);

      // presentation counts for the raised-together check
      aw_presented <= aw_presented + ((awvalid && (!awvalid_d || aw_taken_d)) ? 1 : 0);
      w_presented  <= w_presented + ((wvalid && (!wvalid_d || w_taken_d)) ? 1 : 0);

      aw_waiting  <= awvalid && !awready;
      w_waiting   <= wvalid && !wready;
      awvalid_d   <= awvalid;
      wvalid_d    <= wvalid;
      aw_taken_d  <= aw_take;
      w_taken_d   <= w_take;
      aw_fields_d <= {awaddr, awid, awlen, awsize, awburst, awlock, awcache, awprot, awqos};
      w_fields_d  <= {wdata, wstrb, wlast};
    end
  end

  // ==========================================================================
  // Protocol checks
  // ==========================================================================

  always @(posedge clk) begin
    if (rst_n && check_enable) begin
      if ($isunknown(awvalid) || $isunknown(wvalid) || $isunknown(bready)) error("unknown AXI handshake output");

      if (aw_waiting && (!awvalid || aw_fields_d != {awaddr, awid, awlen, awsize, awburst, awlock, awcache, awprot, awqos}))
        error("AW changed while waiting for awready");
      if (w_waiting && (!wvalid || w_fields_d != {wdata, wstrb, wlast}))
        error("W changed while waiting for wready");

      if (awvalid) begin
        if ($isunknown({awaddr, awid, awlen, awsize, awburst, awlock, awcache, awprot, awqos})) error("unknown AW field");
        if (awaddr[2:0] != 3'b000) error($sformatf("awaddr %h not 8-byte aligned", awaddr));
        if (awlen != 8'd0)         error($sformatf("awlen %0d", awlen));
        if (awsize != 3'd3)        error($sformatf("awsize %0d", awsize));
        if (awburst != 2'b01)      error($sformatf("awburst %0d", awburst));
        if (awlock != 1'b0)        error("awlock set");
      end
      if (wvalid) begin
        if ($isunknown({wdata, wstrb, wlast})) error("unknown W field");
        if (wstrb != 8'hFF)        error($sformatf("wstrb %h", wstrb));
        if (wlast != 1'b1)         error("wlast low");
      end

      if (aw_presented != w_presented) error($sformatf("AW and W not raised together (%0d against %0d)", aw_presented, w_presented));
      if (core_active && bready !== 1'b1) error("bready low out of reset");
    end
  end

endmodule
