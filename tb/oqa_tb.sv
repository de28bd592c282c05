// ============================================================================
// oqa_tb.sv : self-checking top-level testbench of Botein-OQA
// ============================================================================

module oqa_tb;

  import oqa_pkg::*;
  import oqa_ref_model_pkg::*;
  import oqa_tb_pkg::*;

  // ==========================================================================
  // Run settings
  // ==========================================================================

  string  test_name      = "directed";
  int     seed           = 1;
  real    period_ns      = 0.7407;
  real    pclk_period_ns = 5.0;
  real    pclk_phase_ns  = 1.613;
  real    pclk_shift_ns  = 0.0;
  longint cycle_limit    = 400000;

  // reset lengths: 16 clk cycles and 4 pclk cycles for rst_n, 4 pclk cycles for presetn
  real    core_reset_ns;
  real    apb_reset_ns;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    core_reset_ns = 16.0 * period_ns;
    if (core_reset_ns < 4.0 * pclk_period_ns) core_reset_ns = 4.0 * pclk_period_ns;
    apb_reset_ns = 4.0 * pclk_period_ns;
  end

  // ==========================================================================
  // Clocks
  // ==========================================================================

  logic   clk   = 1'b0;
  logic   pclk  = 1'b0;
  longint cycle = 0;

  initial begin
    #(0.001 * 1ns);
    forever #(period_ns / 2.0 * 1ns) clk = ~clk;
  end

  // pclk starts at an offset that no multiple of the core period meets
  // pclk_shift_ns delays every later edge once
  initial begin
    real shift_ns;
    #(pclk_phase_ns * 1ns);
    forever begin
      shift_ns      = pclk_shift_ns;
      pclk_shift_ns = 0.0;
      #((pclk_period_ns / 2.0 + shift_ns) * 1ns);
      pclk = ~pclk;
    end
  end

  always @(posedge clk) cycle <= cycle + 1;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic                        rst_n   = 1'b1;
  logic                        presetn = 1'b1;

  logic [PIPES-1:0]            pipe_valid  = '0;
  logic [PIPES-1:0]            pipe_ready;
  logic [PIPES*SLOT_W-1:0]     pipe_slot   = '0;
  logic [PIPES*MASK_W-1:0]     pipe_mask   = '0;
  logic [PIPES*MARKER_W-1:0]   pipe_marker = '0;

  logic                        cmd_valid = 1'b0;
  logic                        cmd_ready;
  logic [1:0]                  cmd_op    = '0;
  logic [SLOT_W-1:0]           cmd_slot  = '0;
  logic [ADDR_W-1:0]           cmd_addr  = '0;

  logic                        axi_awvalid;
  logic                        axi_awready;
  logic [47:0]                 axi_awaddr;
  logic [3:0]                  axi_awid;
  logic [7:0]                  axi_awlen;
  logic [2:0]                  axi_awsize;
  logic [1:0]                  axi_awburst;
  logic                        axi_awlock;
  logic [3:0]                  axi_awcache;
  logic [2:0]                  axi_awprot;
  logic [3:0]                  axi_awqos;
  logic                        axi_wvalid;
  logic                        axi_wready;
  logic [63:0]                 axi_wdata;
  logic [7:0]                  axi_wstrb;
  logic                        axi_wlast;
  logic                        axi_bvalid;
  logic                        axi_bready;
  logic [3:0]                  axi_bid;
  logic [1:0]                  axi_bresp;

  logic                        apb_psel;
  logic                        apb_penable;
  logic                        apb_pwrite;
  logic [11:0]                 apb_paddr;
  logic [31:0]                 apb_pwdata;
  logic [31:0]                 apb_prdata;
  logic                        apb_pready;
  logic                        apb_pslverr;
  logic                        apb_irq;

  logic [23:0]                 scan_out;
  logic                        test_mode = 1'b0;

  oqa_top dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .pipe_valid  (pipe_valid),
    .pipe_ready  (pipe_ready),
    .pipe_slot   (pipe_slot),
    .pipe_mask   (pipe_mask),
    .pipe_marker (pipe_marker),
    .cmd_valid   (cmd_valid),
    .cmd_ready   (cmd_ready),
    .cmd_op      (cmd_op),
    .cmd_slot    (cmd_slot),
    .cmd_addr    (cmd_addr),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_awaddr  (axi_awaddr),
    .axi_awid    (axi_awid),
    .axi_awlen   (axi_awlen),
    .axi_awsize  (axi_awsize),
    .axi_awburst (axi_awburst),
    .axi_awlock  (axi_awlock),
    .axi_awcache (axi_awcache),
    .axi_awprot  (axi_awprot),
    .axi_awqos   (axi_awqos),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_wlast   (axi_wlast),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_bid     (axi_bid),
    .axi_bresp   (axi_bresp),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .apb_irq     (apb_irq),
    .scan_en     (1'b0),
    .test_mode   (test_mode),
    .scan_in     (24'h0),
    .scan_out    (scan_out)
  );

  // ==========================================================================
  // Reference model and error reporting
  // ==========================================================================

  oqa_ref_model model;
  int           lanes  = 0;
  int           errors = 0;

  localparam bit [11:0] REG_ID         = 12'h000;
  localparam bit [11:0] REG_CONFIG     = 12'h004;
  localparam bit [11:0] REG_ERR_STATUS = 12'h008;
  localparam bit [11:0] REG_RESULTS    = 12'h00C;
  localparam bit [11:0] REG_ACTIVITY   = 12'h010;
  localparam bit [11:0] REG_IRQ_ENABLE = 12'h014;
  localparam bit [11:0] REG_ERR_SLOT   = 12'h040;

  function automatic void fail(string text);
    errors++;
    if (errors <= 40) $display("ERROR %0.3f ns cycle %0d: %s", $realtime / 1ns, cycle, text);
  endfunction

  function automatic void note(string text);
    $display("NOTE  %0.3f ns cycle %0d: %s", $realtime / 1ns, cycle, text);
  endfunction

  task automatic finish_run();
    int total;
    total = errors + axi.errors;
    $display("FIGURE cycles %0d", cycle);
    $display("NOTE  apb_irq held to the window at %0d pclk edges, %0d rises and %0d falls, at most %0.1f ns after a rise and %0.1f ns after a fall of the model condition",
             irq_checked, irq_rises, irq_falls, irq_rise_delay / 1ns, irq_fall_delay / 1ns);
    if (model != null) begin
      $display("NOTE  reports %0d, closes %0d %0d %0d %0d, partials admitted %0d dropped %0d, results %0d",
               model.reports, model.closes[0], model.closes[1], model.closes[2], model.closes[3],
               model.partials_admitted, model.partials_dropped, model.readouts);
    end
    if (total == 0) $display("BENCH PASS");
    else begin
      $display("NOTE  %0d errors", total);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // run-time limit
  always @(posedge clk) begin
    if (cycle > cycle_limit) begin
      fail($sformatf("watchdog: run %s passed %0d cycles", test_name, cycle_limit));
      finish_run();
    end
    if (errors + axi.errors > 200) begin
      $display("NOTE  too many errors, stopping");
      finish_run();
    end
  end

  // ==========================================================================
  // Reset monitors
  // ==========================================================================

  // Counts are of rising edges since the pin changed. A value sampled at an
  // edge is the one left by the edge before, so "low after the 3rd edge" is
  // checked where three edges have already passed.
  int       core_low_edges  = 0;
  int       core_high_edges = 1000;
  bit       core_reset_long = 1'b0;
  bit       reset_bypassed  = 1'b0;
  bit       cmd_up          = 1'b0;
  logic [PIPES-1:0] pipes_up = '0;
  bit       checks_on       = 1'b0;
  int       core_epoch      = 0;
  realtime  core_fall_time  = 0;
  realtime  core_ready_time = 0;
  realtime  core_rise_time  = 0;
  int       apb_low_edges   = 0;
  int       apb_high_edges  = 1000;
  bit       apb_checks_on   = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      if (core_low_edges >= 3 && cmd_ready !== 1'b0)
        fail($sformatf("cmd_ready %b %0d edges into rst_n", cmd_ready, core_low_edges));
      if (core_low_edges >= 4 && pipe_ready !== '0)
        fail($sformatf("pipe_ready %h %0d edges into rst_n", pipe_ready, core_low_edges));
      if (core_low_edges >= 4 && axi_bready !== 1'b0)
        fail($sformatf("axi_bready high %0d edges into rst_n", core_low_edges));
      if (core_low_edges >= 5 && (axi_awvalid !== 1'b0 || axi_wvalid !== 1'b0))
        fail($sformatf("AXI valid high %0d edges into rst_n", core_low_edges));
      if (core_low_edges == 0) core_reset_long <= 1'b0;
      if (core_low_edges >= 15) core_reset_long <= 1'b1;
      if (core_low_edges >= 5) checks_on <= 1'b1;
      core_low_edges  <= core_low_edges + 1;
      core_high_edges <= 0;
      cmd_up          <= 1'b0;
      pipes_up        <= '0;
    end else begin
      if (core_reset_long && !reset_bypassed) begin
        if (core_high_edges <= 6 && cmd_ready !== 1'b0)
          fail($sformatf("cmd_ready high %0d edges after rst_n release", core_high_edges));
        if (core_high_edges <= 7 && pipe_ready !== '0)
          fail($sformatf("pipe_ready %h %0d edges after rst_n release", pipe_ready, core_high_edges));
        if (core_high_edges <= 7 && axi_bready !== 1'b0)
          fail($sformatf("axi_bready high %0d edges after rst_n release", core_high_edges));
        if ((core_high_edges == 7 || core_high_edges == 8) && cmd_ready === 1'b1) begin
          if (!cmd_up) core_ready_time = $realtime;
          cmd_up <= 1'b1;
        end
        if (core_high_edges == 8 || core_high_edges == 9) pipes_up <= pipes_up | pipe_ready;
        if (core_high_edges == 9 && !cmd_up)
          fail("cmd_ready not raised after the 7th or 8th edge from rst_n release");
        if (core_high_edges == 10 && pipes_up !== '1)
          fail($sformatf("pipe_ready %h not raised after the 8th or 9th edge from rst_n release", pipes_up));
      end
      if (core_high_edges < 1000) core_high_edges <= core_high_edges + 1;
      core_low_edges <= 0;
    end
  end

  always @(posedge pclk) begin
    if (!presetn) begin
      if (apb_low_edges >= 3 && apb_pready !== 1'b0)
        fail($sformatf("apb_pready high %0d pclk edges into presetn", apb_low_edges));
      if (apb_low_edges >= 3) apb_checks_on <= 1'b1;
      apb_low_edges  <= apb_low_edges + 1;
      apb_high_edges <= 0;
    end else begin
      if (apb_high_edges <= 4 && apb_pready !== 1'b0)
        fail($sformatf("apb_pready high %0d pclk edges after presetn release", apb_high_edges));
      if (apb_checks_on && $isunknown({apb_pready, apb_pslverr}))
        fail("unknown APB response");
      if (apb_high_edges < 1000) apb_high_edges <= apb_high_edges + 1;
      apb_low_edges <= 0;
    end
  end

  // no unknown control output once the reset has acted
  always @(posedge clk) begin
    if (checks_on && $isunknown({pipe_ready, cmd_ready, axi_awvalid, axi_wvalid, axi_bready}))
      fail("unknown control output after reset");
  end

  // ==========================================================================
  // Error interrupt checker
  // ==========================================================================

  // The model flags an error as its cause crosses a port, ahead of the
  // design, and takes a register write when the APB access ends, after the
  // design. The checker therefore keeps for every moment whether the
  // design's condition may be 1 and whether it may be 0, and holds the pin
  // at each pclk edge to the window of the Interface specification, section
  // 7.4. The error paths have no specified latency, so a flag counts as
  // surely set only irq_flag_lag_ns after the model took it. The longest
  // rise seen after the model in the runs is about 30 ns.
  realtime   irq_flag_lag_ns = 300.0;

  // set where a test checks the pin itself
  bit        irq_free        = 1'b0;

  // model state and the write in flight
  bit        irq_write_open  = 1'b0;
  bit [11:0] irq_write_addr  = '0;
  bit [31:0] irq_write_data  = '0;
  bit [7:0]  irq_flags_seen  = '0;
  realtime   irq_flag_time [ERR_KINDS];
  realtime   irq_reset_until = 0;
  bit        irq_reset_high  = 1'b0;

  // changes of the two envelopes, oldest first
  realtime   irq_change_time [$];
  bit        irq_change_high [$];
  bit        irq_change_low  [$];

  // clock edges
  realtime   irq_pclk_edge [4] = '{0, 0, 0, 0};
  realtime   clk_rise_at       = 0;
  realtime   clk_period_seen   = 0;
  realtime   clk_period_before = 0;

  // pin edges and statistics
  logic      irq_last         = 1'bx;
  int        irq_rises        = 0;
  int        irq_falls        = 0;
  realtime   irq_rise_at      = 0;
  realtime   irq_fall_at      = 0;
  longint    irq_checked      = 0;
  realtime   irq_rise_delay   = 0;
  realtime   irq_fall_delay   = 0;

  // presetn edges as the pin sees them
  int        irq_low_edges    = 0;
  int        irq_high_edges   = 0;
  bit        irq_reset_long   = 1'b0;

  initial foreach (irq_flag_time[k]) irq_flag_time[k] = 0;

  function automatic bit irq_surely_set(bit [7:0] flags, bit [7:0] enable);
    for (int k = 0; k < ERR_KINDS; k++)
      if (flags[k] && enable[k] && $realtime - irq_flag_time[k] >= irq_flag_lag_ns * 1ns) return 1'b1;
    return 1'b0;
  endfunction

  function automatic void irq_sample();
    bit [7:0] flags;
    bit [7:0] enable;
    bit [7:0] flags_after;
    bit [7:0] enable_after;
    bit       high;
    bit       low;

    if (model == null) begin
      high = 1'b0;
      low  = 1'b1;
    end else begin
      flags  = model.err_flags;
      enable = model.irq_enable;
      for (int k = 0; k < ERR_KINDS; k++) if (flags[k] && !irq_flags_seen[k]) irq_flag_time[k] = $realtime;
      irq_flags_seen = flags;

      // a write in flight may already have taken effect in the design
      flags_after  = flags;
      enable_after = enable;
      if (irq_write_open && irq_write_addr == REG_ERR_STATUS) flags_after  = flags & ~irq_write_data[7:0];
      if (irq_write_open && irq_write_addr == REG_IRQ_ENABLE) enable_after = irq_write_data[7:0];
      high = |(flags & enable) || |(flags_after & enable_after);
      low  = !irq_surely_set(flags, enable) || !irq_surely_set(flags_after, enable_after);

      // the register file resets some clk edges after rst_n falls
      if ($realtime < irq_reset_until) begin
        high = high || irq_reset_high;
        low  = 1'b1;
      end
    end
    if (irq_free) begin
      high = 1'b1;
      low  = 1'b1;
    end

    if (irq_change_time.size() == 0 || high != irq_change_high[$] || low != irq_change_low[$]) begin
      irq_change_time.push_back($realtime);
      irq_change_high.push_back(high);
      irq_change_low.push_back(low);
    end
    while (irq_change_time.size() > 2 && irq_change_time[1] < $realtime - 200.0 * 1ns) begin
      void'(irq_change_time.pop_front());
      void'(irq_change_high.pop_front());
      void'(irq_change_low.pop_front());
    end
  endfunction

  // whether the envelope allowed the value at some time from first to last
  function automatic bit irq_allowed(bit value, realtime first, realtime last);
    realtime span_end;
    for (int i = 0; i < irq_change_time.size(); i++) begin
      span_end = (i + 1 < irq_change_time.size()) ? irq_change_time[i + 1] : $realtime;
      if (irq_change_time[i] <= last && span_end >= first && (value ? irq_change_high[i] : irq_change_low[i])) return 1'b1;
    end
    return 1'b0;
  endfunction

  // time since the envelope last began to allow the value, before a pin edge
  function automatic realtime irq_delay_since(bit value, realtime at);
    for (int i = irq_change_time.size() - 1; i > 0; i--) begin
      if (irq_change_time[i] <= at && (value ? irq_change_high[i] && !irq_change_high[i - 1]
                                             : irq_change_low[i] && !irq_change_low[i - 1]))
        return at - irq_change_time[i];
    end
    return 0;
  endfunction

  function automatic realtime pclk_period_seen();
    return irq_pclk_edge[0] - irq_pclk_edge[1];
  endfunction

  function automatic realtime irq_latency_min();
    return clk_period_seen + 2.0 * pclk_period_seen();
  endfunction

  function automatic realtime irq_latency_max();
    return clk_period_seen + 3.0 * pclk_period_seen();
  endfunction

  always @(posedge clk) begin
    if (clk_rise_at > 0) begin
      clk_period_before = clk_period_seen;
      clk_period_seen   = $realtime - clk_rise_at;
    end
    clk_rise_at = $realtime;
  end

  always @(negedge clk) irq_sample();

  always @(apb_irq) begin
    if (apb_irq === 1'b1 && irq_last === 1'b0) begin
      irq_rises++;
      irq_rise_at = $realtime;
      if (!irq_free && irq_high_edges > 6 && irq_delay_since(1'b1, $realtime) > irq_rise_delay) irq_rise_delay = irq_delay_since(1'b1, $realtime);
    end
    if (apb_irq === 1'b0 && irq_last === 1'b1) begin
      irq_falls++;
      irq_fall_at = $realtime;
      if (!irq_free && irq_high_edges > 6 && irq_delay_since(1'b0, $realtime) > irq_fall_delay) irq_fall_delay = irq_delay_since(1'b0, $realtime);
    end
    irq_last = apb_irq;
  end

  always @(posedge pclk) begin
    for (int i = 3; i > 0; i--) irq_pclk_edge[i] = irq_pclk_edge[i - 1];
    irq_pclk_edge[0] = $realtime;
    if (!presetn) begin
      irq_low_edges++;
      irq_high_edges = 0;
      if (irq_low_edges >= 3) irq_reset_long = 1'b1;
    end else begin
      if (irq_high_edges < 1000) irq_high_edges++;
      if (irq_high_edges >= 5) irq_reset_long = 1'b0;
      irq_low_edges = 0;
    end
  end

  // The pin at pclk edge n shows the condition of some moment between one
  // clk cycle before edge n-3 and one clk cycle before edge n-2. The window
  // checked runs from two clk cycles before edge n-3, since the envelope is
  // sampled on falling clk edges, to edge n-2.
  always @(negedge pclk) begin
    realtime first;
    realtime last;
    realtime clk_period;

    irq_sample();
    if (!presetn) begin
      if (irq_low_edges >= 3 && apb_irq !== 1'b0)
        fail($sformatf("apb_irq %b %0d pclk edges into presetn", apb_irq, irq_low_edges));
    end else if (irq_reset_long) begin
      if (apb_irq !== 1'b0)
        fail($sformatf("apb_irq %b %0d pclk edges after presetn release", apb_irq, irq_high_edges));
    end else if (irq_high_edges >= 5 && irq_pclk_edge[3] > 0) begin
      clk_period = (clk_period_seen > clk_period_before) ? clk_period_seen : clk_period_before;
      first = irq_pclk_edge[3] - 2.0 * clk_period - 0.05 * 1ns;
      last  = irq_pclk_edge[2];
      irq_checked++;
      if ($isunknown(apb_irq))
        fail("apb_irq unknown");
      else if (apb_irq && !irq_allowed(1'b1, first, last))
        fail($sformatf("apb_irq high with no enabled flag set from %0.3f to %0.3f ns", first / 1ns, last / 1ns));
      else if (!apb_irq && !irq_allowed(1'b0, first, last))
        fail($sformatf("apb_irq low with an enabled flag set from %0.3f to %0.3f ns", first / 1ns, last / 1ns));
    end
  end

  // ==========================================================================
  // Slot bookkeeping for the tests
  // ==========================================================================

  oqa_tb_traffic traffic = new();
  bit [63:0]     written_data  [SLOTS];
  int            written_count [SLOTS];

  // the model and the test bookkeeping follow the core reset pin
  always @(posedge rst_n) core_rise_time = $realtime;

  always @(negedge rst_n) begin
    core_epoch++;
    core_fall_time = $realtime;
    irq_sample();
    irq_reset_high  = irq_change_high[$];
    irq_reset_until = $realtime + 6.0 * period_ns * 1ns;
    if (model != null) model.reset_core();
    irq_sample();
    traffic.clear_bookkeeping();
  end

  // ==========================================================================
  // Pipe drivers
  // ==========================================================================

  report_item_t pipe_item     [PIPES];
  int           pipe_idle     [PIPES];
  report_item_t reset_item    [PIPES];
  bit           reset_item_on [PIPES];
  longint       tag_cycle     [PIPES];
  realtime      tag_time      [PIPES];

  longint       accepted_reports   = 0;
  longint       first_accept_cycle = -1;
  longint       last_accept_cycle  = -1;

  initial begin
    for (int p = 0; p < PIPES; p++) begin
      pipe_idle[p]     = 0;
      reset_item_on[p] = 1'b0;
      tag_cycle[p]     = -1;
    end
    for (int t = 0; t < SLOTS; t++) begin
      written_data[t]  = '0;
      written_count[t] = 0;
    end
  end

  function automatic void report_accepted(int p, report_item_t item);
    if (!rst_n) begin
      if (core_low_edges >= 4) fail($sformatf("pipe %0d handshake while its slice is in reset", p));
      return;
    end
    if (core_reset_long && core_high_edges <= 7) fail($sformatf("pipe %0d handshake before its slice left reset", p));
    if (model != null) model.pipe_report(p, item.slot, item.mask, item.marker);
    accepted_reports++;
    if (first_accept_cycle < 0) first_accept_cycle = cycle;
    last_accept_cycle = cycle;
    if (item.tag != 0) begin
      tag_cycle[p] = cycle;
      tag_time[p]  = $realtime;
    end
  endfunction

  function automatic void present_report(int p, report_item_t item);
    pipe_item[p] = item;
    pipe_valid[p]                    <= 1'b1;
    pipe_slot[p*SLOT_W +: SLOT_W]    <= item.slot;
    pipe_mask[p*MASK_W +: MASK_W]    <= item.mask;
    pipe_marker[p*MARKER_W +: MARKER_W] <= item.marker;
  endfunction

  always @(posedge clk) begin
    for (int p = 0; p < PIPES; p++) begin
      if (pipe_valid[p] && pipe_ready[p]) report_accepted(p, pipe_item[p]);
    end

    // Five edges into rst_n the pipes drop their queues and offer their first
    // report of the next use, held through the rest of the reset.
    if (!rst_n && core_low_edges == 4) begin
      for (int p = 0; p < PIPES; p++) begin
        traffic.pipe_queue[p].delete();
        pipe_idle[p] = 0;
        if (reset_item_on[p]) present_report(p, reset_item[p]);
        else pipe_valid[p] <= 1'b0;
      end
    end else begin
      for (int p = 0; p < PIPES; p++) begin
        if (!pipe_valid[p] || pipe_ready[p]) begin
          if (traffic.pipe_queue[p].size() > 0 && pipe_idle[p] >= traffic.pipe_queue[p][0].gap) begin
            present_report(p, traffic.pipe_queue[p].pop_front());
            pipe_idle[p] = 0;
          end else begin
            pipe_valid[p] <= 1'b0;
            if (traffic.pipe_queue[p].size() > 0) pipe_idle[p]++;
          end
        end
      end
    end
  end

  // ==========================================================================
  // Command driver
  // ==========================================================================

  command_item_t command_item;
  int            command_idle         = 0;
  command_item_t command_reset_item;
  bit            command_reset_item_on = 1'b0;
  realtime       command_time          = 0;
  longint        command_cycle         = 0;

  function automatic void command_accepted(command_item_t item);
    if (!rst_n) begin
      if (core_low_edges >= 3) fail("command handshake while the top is in reset");
      return;
    end
    if (core_reset_long && core_high_edges <= 6) fail("command handshake before the top left reset");
    command_time  = $realtime;
    command_cycle = cycle;
    if (model != null) model.command(item.op, item.slot, item.addr);
  endfunction

  // The path holds four commands, so with a BEGIN waiting at its head and
  // three behind it cmd_ready must be low. The model frees its path at the
  // readout, which is never later than the design's, so the check is safe.
  function automatic void check_command_path();
    if (!rst_n || !checks_on || model == null) return;
    if (model.path.size() >= 4 && cmd_ready !== 1'b0)
      fail($sformatf("cmd_ready %b with a BEGIN to slot %0d waiting and %0d commands behind it",
                     cmd_ready, model.path[0].slot, model.path.size() - 1));
  endfunction

  function automatic void present_command(command_item_t item);
    command_item = item;
    cmd_valid <= 1'b1;
    cmd_op    <= item.op;
    cmd_slot  <= item.slot;
    cmd_addr  <= item.addr;
  endfunction

  always @(posedge clk) begin
    check_command_path();
    if (cmd_valid && cmd_ready) command_accepted(command_item);

    if (!rst_n && core_low_edges == 4) begin
      traffic.command_queue.delete();
      command_idle = 0;
      if (command_reset_item_on) present_command(command_reset_item);
      else cmd_valid <= 1'b0;
    end else if (!cmd_valid || cmd_ready) begin
      if (traffic.command_queue.size() > 0 && command_idle >= traffic.command_queue[0].gap) begin
        present_command(traffic.command_queue.pop_front());
        command_idle = 0;
      end else begin
        cmd_valid <= 1'b0;
        if (traffic.command_queue.size() > 0) command_idle++;
      end
    end
  end

  // ==========================================================================
  // AXI subordinate and scoreboard
  // ==========================================================================

  bit     config_stable    = 1'b1;
  bit     latency_watch    = 1'b0;
  longint latency_from     = 0;
  longint latency_aw_cycle = -1;
  realtime error_response_time = 0;

  // AW handshakes, kept while a run follows them
  typedef struct {
    int        index;
    int        slot;
    bit [3:0]  id;
  } aw_record_t;

  bit         aw_log_on = 1'b0;
  aw_record_t aw_log[$];
  int         ids_written_before[int];

  oqa_tb_axi axi (
    .clk          (clk),
    .rst_n        (rst_n),
    .check_enable (checks_on),
    .core_active  (rst_n && core_high_edges >= 10),
    .awvalid      (axi_awvalid),
    .awready      (axi_awready),
    .awaddr       (axi_awaddr),
    .awid         (axi_awid),
    .awlen        (axi_awlen),
    .awsize       (axi_awsize),
    .awburst      (axi_awburst),
    .awlock       (axi_awlock),
    .awcache      (axi_awcache),
    .awprot       (axi_awprot),
    .awqos        (axi_awqos),
    .wvalid       (axi_wvalid),
    .wready       (axi_wready),
    .wdata        (axi_wdata),
    .wstrb        (axi_wstrb),
    .wlast        (axi_wlast),
    .bvalid       (axi_bvalid),
    .bready       (axi_bready),
    .bid          (axi_bid),
    .bresp        (axi_bresp)
  );

  always @(posedge clk) begin
    write_t      w;
    int          slot;
    logic [15:0] attributes;
    bit          attributes_ok;
    aw_record_t  record;

    // While config_stable is clear the attributes go unchecked, and their
    // history starts again from CONFIG as it stands.
    if (model != null && !config_stable) model.config_history_reset();

    if (rst_n && model != null) begin
      if (axi_awvalid && axi_awready) begin
        attributes    = {axi_awqos, 1'b0, axi_awprot, axi_awcache, axi_awid};
        attributes_ok = !$isunknown(attributes) && model.attributes_allowed(attributes);
        if (!model.take_aw(axi_awid, w)) begin
          fail($sformatf("AW to %h with no result due", axi_awaddr));
        end else begin
          if (axi_awaddr !== w.addr)
            fail($sformatf("result of slot %0d written to %h, expected %h", w.slot, axi_awaddr, w.addr));
          if (config_stable && !attributes_ok)
            fail($sformatf("AW attributes id %h cache %h prot %h qos %h against CONFIG %h",
                           axi_awid, axi_awcache, axi_awprot, axi_awqos, model.config_reg));
          if (aw_log_on) begin
            record.index = axi.aw_count;
            record.slot  = w.slot;
            record.id    = axi_awid;
            aw_log.push_back(record);
          end
        end
      end

      if (axi_wvalid && axi_wready) begin
        if (!model.take_w(w)) begin
          fail($sformatf("W of %h with no result due", axi_wdata));
        end else begin
          if (axi_wdata !== w.data)
            fail($sformatf("result of slot %0d is %0d (%h), expected %0d (%h)", w.slot, axi_wdata, axi_wdata, w.data, w.data));
          written_data[w.slot] = axi_wdata;
          written_count[w.slot]++;
        end
      end

      // the GPU may begin the next use of a slot once the write has its response
      if (axi_bvalid && axi_bready && axi_bresp != 2'b00) error_response_time = $realtime;
      if (axi_bvalid && axi_bready) begin
        if (!model.take_b(axi_bresp, axi_bid, slot)) fail("write response with no write outstanding");
        else traffic.slot_busy[slot] = 1'b0;
      end
    end

    if (latency_watch && axi_awvalid === 1'b1 && cycle > latency_from) begin
      latency_aw_cycle = cycle;
      latency_watch    = 1'b0;
    end
  end

  // ==========================================================================
  // APB master and register access
  // ==========================================================================

  oqa_tb_apb apb (
    .pclk    (pclk),
    .presetn (presetn),
    .psel    (apb_psel),
    .penable (apb_penable),
    .pwrite  (apb_pwrite),
    .paddr   (apb_paddr),
    .pwdata  (apb_pwdata),
    .prdata  (apb_prdata),
    .pready  (apb_pready),
    .pslverr (apb_pslverr)
  );

  // The outcome of an access depends on where it meets a core reset. One that
  // starts well inside the reset must end in pslverr, one that starts well
  // after cmd_ready has risen and meets no reset must end normally and within
  // 8 pclk cycles of its setup, and one near either edge may end either way.
  // A write changes the model only when it ended normally and no core reset
  // came during it, since such a reset clears the register anyway.
  bit        apb_timed        = 1'b1;
  bit        access_lock      = 1'b0;
  bit        access_request   = 1'b0;
  bit        access_write     = 1'b0;
  bit [11:0] access_addr      = '0;
  bit [31:0] access_wdata     = '0;
  bit [31:0] access_rdata     = '0;
  bit        access_slverr    = 1'b0;
  bit        access_completed = 1'b0;
  int        access_cycles    = 0;
  realtime   access_setup_at  = 0;
  realtime   access_end_at    = 0;

  // one process makes every checked access, so the checks are built once
  initial begin
    bit      timed_out;
    bit      apb_settled;
    bit      in_reset;
    int      cycles;
    int      epoch;
    realtime margin;
    realtime start;
    string   what;

    forever begin
      wait (access_request);
      what        = $sformatf("APB %s of %h", access_write ? "write" : "read", access_addr);
      margin      = 3.0 * pclk_period_ns * 1ns;
      epoch       = core_epoch;
      apb_settled = presetn && apb_high_edges >= 12;
      if (access_write && (access_addr == REG_ERR_STATUS || access_addr == REG_IRQ_ENABLE)) begin
        irq_write_addr = access_addr;
        irq_write_data = access_wdata;
        irq_write_open = 1'b1;
        irq_sample();
      end
      apb.transfer(access_write, access_addr, access_wdata, access_rdata, access_slverr, access_completed, timed_out, cycles);
      access_cycles   = cycles + 1;
      start           = apb.setup_time;
      access_setup_at = start;
      access_end_at   = $realtime;
      if (timed_out) fail($sformatf("%s: no pready in %0d cycles", what, cycles));

      if (access_completed) begin
        if ((access_slverr || access_write) && access_rdata !== 32'h0)
          fail($sformatf("%s: prdata %h with pslverr %b", what, access_rdata, access_slverr));

        in_reset = core_fall_time <= start && (core_rise_time < core_fall_time || core_rise_time > start);
        if (in_reset && core_fall_time + margin < start && (core_rise_time < core_fall_time || core_rise_time > start + margin)) begin
          if (!access_slverr) fail($sformatf("%s started in a core reset and ended without pslverr", what));
        end else if (!in_reset && epoch == core_epoch && cmd_up && core_ready_time + margin < start) begin
          if (access_slverr) fail($sformatf("%s ended in pslverr with the core running", what));
          if (apb_settled && apb_timed && cycles + 1 > 8) fail($sformatf("%s took %0d pclk cycles", what, cycles + 1));
        end

        if (access_write && !access_slverr && epoch == core_epoch && rst_n && model != null) begin
          irq_sample();
          model.reg_write(access_addr, access_wdata);
        end
      end
      irq_write_open = 1'b0;
      irq_sample();
      access_request = 1'b0;
    end
  end

  task automatic apb_access(
    input  bit        write,
    input  bit [11:0] addr,
    input  bit [31:0] wdata,
    output bit [31:0] rdata,
    output bit        slverr,
    output bit        completed
  );
    while (access_lock) @(posedge pclk);
    access_lock    = 1'b1;
    access_write   = write;
    access_addr    = addr;
    access_wdata   = wdata;
    access_request = 1'b1;
    wait (!access_request);
    rdata          = access_rdata;
    slverr         = access_slverr;
    completed      = access_completed;
    access_lock    = 1'b0;
  endtask

  task automatic reg_read(input bit [11:0] addr, output bit [31:0] data);
    bit slverr;
    bit completed;
    apb_access(1'b0, addr, 32'h0, data, slverr, completed);
    if (!completed) fail($sformatf("APB read of %h cut short", addr));
    else if (slverr) fail($sformatf("APB read of %h ended with pslverr", addr));
  endtask

  task automatic reg_write(input bit [11:0] addr, input bit [31:0] data);
    bit [31:0] rdata;
    bit        slverr;
    bit        completed;
    apb_access(1'b1, addr, data, rdata, slverr, completed);
    if (!completed) fail($sformatf("APB write of %h cut short", addr));
    else if (slverr) fail($sformatf("APB write of %h ended with pslverr", addr));
  endtask

  task automatic reg_expect(input bit [11:0] addr, input bit [31:0] expected, input bit [31:0] care, input string name);
    bit [31:0] data;
    reg_read(addr, data);
    if ((data & care) !== (expected & care))
      fail($sformatf("%s reads %h, expected %h (bits %h)", name, data, expected, care));
  endtask

  // ID, CONFIG, ERR_STATUS, RESULTS, ACTIVITY and IRQ_ENABLE, then
  // ERR_SLOT_0 to 7, whose slot and pipe fields count only while their flag
  // is set. The reads outlast the interrupt latency, so the pin is compared
  // with the condition at the end.
  task automatic check_registers();
    bit [11:0] addr;
    bit [31:0] care;
    for (int i = 0; i < 6 + ERR_KINDS; i++) begin
      if (i < 6) begin
        addr = 12'(4 * i);
        care = '1;
      end else begin
        addr = REG_ERR_SLOT + 12'(4 * (i - 6));
        care = model.err_flags[i - 6] ? 32'hFFFF_FFFF : 32'h8000_0000;
      end
      reg_expect(addr, model.reg_read(addr), care, $sformatf("register %h", addr));
    end
    if (apb_irq !== model.irq_condition())
      fail($sformatf("apb_irq %b with ERR_STATUS %h and IRQ_ENABLE %h", apb_irq, model.err_flags, model.irq_enable));
  endtask

  // ERR_STATUS and the ERR_SLOT registers of the kinds given
  task automatic check_error_registers(bit [7:0] kinds);
    bit [31:0] care;
    reg_expect(REG_ERR_STATUS, model.reg_read(REG_ERR_STATUS), '1, "ERR_STATUS");
    for (int k = 0; k < ERR_KINDS; k++) begin
      if (kinds[k]) begin
        care = model.err_flags[k] ? 32'hFFFF_FFFF : 32'h8000_0000;
        reg_expect(REG_ERR_SLOT + 12'(4 * k), model.reg_read(REG_ERR_SLOT + 12'(4 * k)), care, $sformatf("ERR_SLOT_%0d", k));
      end
    end
  endtask

  task automatic clear_errors();
    reg_write(REG_ERR_STATUS, 32'hFF);
    reg_expect(REG_ERR_STATUS, 32'h0, '1, "ERR_STATUS after clear");
  endtask

  // checks the model against a directed expectation before the design is
  // compared with the model
  function automatic void expect_flag(int kind, int slot, int pipe = 0);
    if (!model.err_flags[kind] || model.err_slot[kind] != 7'(slot) || model.err_pipe[kind] != 5'(pipe))
      fail($sformatf("reference model: error kind %0d flag %b slot %0d pipe %0d, expected slot %0d pipe %0d",
                     kind, model.err_flags[kind], model.err_slot[kind], model.err_pipe[kind], slot, pipe));
  endfunction

  function automatic void expect_no_flags(bit [7:0] allowed = 8'h00);
    if ((model.err_flags & ~allowed) != 8'h00)
      fail($sformatf("reference model: unexpected error flags %b", model.err_flags));
  endfunction

  function automatic void expect_written(int slot, bit [63:0] value, int count = -1);
    if (written_data[slot] !== value)
      fail($sformatf("slot %0d: last result %0d, expected %0d", slot, written_data[slot], value));
    if (count >= 0 && written_count[slot] != count)
      fail($sformatf("slot %0d: %0d results written, expected %0d", slot, written_count[slot], count));
  endfunction

  // ==========================================================================
  // Traffic
  // ==========================================================================

  function automatic bit pipes_idle();
    return traffic.queues_empty() && pipe_valid == '0;
  endfunction

  function automatic bit traffic_idle();
    if (!pipes_idle()) return 1'b0;
    if (traffic.command_queue.size() > 0 || cmd_valid) return 1'b0;
    if (model.writes_pending() != 0) return 1'b0;
    if (axi.outstanding != 0 && !axi.b_hold) return 1'b0;
    return 1'b1;
  endfunction

  task automatic wait_pipes(int limit = 50000);
    int waited = 0;
    while (!pipes_idle()) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("pipes still busy after %0d cycles", limit));
        dump_state();
        return;
      end
    end
  endtask

  task automatic wait_quiet(int limit = 20000);
    int waited = 0;
    while (!traffic_idle()) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("no quiet state after %0d cycles", limit));
        dump_state();
        return;
      end
    end
    repeat (64) @(posedge clk);
  endtask

  task automatic wait_cycles(int n);
    repeat (n) @(posedge clk);
  endtask

  function automatic void dump_state();
    note(traffic.describe(pipe_valid));
    note($sformatf("commands queued %0d, cmd_valid %b slot %0d, AXI outstanding %0d",
                   traffic.command_queue.size(), cmd_valid, cmd_slot, axi.outstanding));
    note(model.describe());
  endfunction

  // ==========================================================================
  // Reset sequences
  // ==========================================================================

  // every kind enabled and a reserved op queued, so that a reset meets the
  // error interrupt high
  task automatic arm_error_interrupt(int slot);
    reg_write(REG_IRQ_ENABLE, 32'hFF);
    traffic.push_command(2'd2, slot, traffic.next_address());
  endtask

  // every pipe offers a one-report use of the slot and the command port its
  // BEGIN, from five edges into the reset until they are taken after release
  function automatic void arm_reset_items(int slot);
    for (int p = 0; p < PIPES; p++) begin
      reset_item[p].slot   = 7'(slot);
      reset_item[p].mask   = traffic.random_mask();
      reset_item[p].marker = 2'b11;
      reset_item[p].gap    = 0;
      reset_item[p].tag    = 0;
      reset_item_on[p]     = 1'b1;
    end
    command_reset_item.op   = OP_BEGIN_COUNT;
    command_reset_item.slot = 7'(slot);
    command_reset_item.addr = traffic.next_address();
    command_reset_item.gap  = 0;
    command_reset_item_on   = 1'b1;
  endfunction

  function automatic void disarm_reset_items();
    for (int p = 0; p < PIPES; p++) reset_item_on[p] = 1'b0;
    command_reset_item_on = 1'b0;
  endfunction

  task automatic pulse_core_reset(real length_ns, real phase = 0.3);
    @(posedge clk);
    #(phase * period_ns * 1ns);
    rst_n = 1'b0;
    #(length_ns * 1ns);
    rst_n = 1'b1;
  endtask

  task automatic pulse_both_resets(real length_ns, real phase = 0.3);
    @(posedge clk);
    #(phase * period_ns * 1ns);
    rst_n   = 1'b0;
    presetn = 1'b0;
    #(length_ns * 1ns);
    rst_n   = 1'b1;
    presetn = 1'b1;
  endtask

  task automatic pulse_apb_reset(real length_ns, real phase_ns = 1.3);
    @(posedge pclk);
    #(phase_ns * 1ns);
    presetn = 1'b0;
    #(length_ns * 1ns);
    presetn = 1'b1;
  endtask

  // reads right after a core reset may still see the core in reset
  task automatic read_after_core_reset(input bit [11:0] addr, input bit [31:0] expected, input string name);
    bit [31:0] data;
    bit        slverr;
    bit        completed;
    for (int attempt = 0; attempt < 6; attempt++) begin
      apb_access(1'b0, addr, 32'h0, data, slverr, completed);
      if (!completed) begin
        fail($sformatf("%s read after reset cut short", name));
        return;
      end
      if (!slverr) begin
        if (data !== expected) fail($sformatf("%s reads %h after reset, expected %h", name, data, expected));
        return;
      end
    end
    fail($sformatf("%s read after reset still ends in pslverr", name));
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  // --------------------------------------------------------------------------
  // workload
  // --------------------------------------------------------------------------

  task automatic test_workload();
    int     reports_per_pipe = 2000;
    int     queries          = 4;
    longint window;
    real    rate;
    real    start_ns;
    real    end_ns;

    void'($value$plusargs("reports=%d", reports_per_pipe));
    void'($value$plusargs("queries=%d", queries));

    for (int q = 0; q < queries; q++) traffic.push_begin(40 + q, q == queries - 1);
    for (int p = 0; p < PIPES; p++) begin
      for (int q = 0; q < queries; q++) traffic.push_use(p, 40 + q, reports_per_pipe);
    end

    accepted_reports   = 0;
    first_accept_cycle = -1;
    last_accept_cycle  = -1;
    start_ns = $realtime / 1ns;
    wait_pipes(reports_per_pipe * queries * 4 + 1000);
    end_ns = $realtime / 1ns;
    wait_quiet();

    window = last_accept_cycle - first_accept_cycle + 1;
    rate   = real'(accepted_reports) / real'(window);
    $display("FIGURE reports_per_cycle %0.3f", rate);
    $display("FIGURE lanes %0d", lanes);
    $display("FIGURE workload_start_ns %0.1f", start_ns);
    $display("FIGURE workload_end_ns %0.1f", end_ns);
    note($sformatf("%0d reports in %0d cycles, %0.4f per cycle per lane", accepted_reports, window, rate / lanes));
    if (accepted_reports != longint'(PIPES) * reports_per_pipe * queries)
      fail($sformatf("%0d reports accepted, expected %0d", accepted_reports, PIPES * reports_per_pipe * queries));
    if (rate / lanes < 3.96)
      fail($sformatf("throughput %0.3f reports per cycle is below 3.96 per lane", rate));
    expect_no_flags();
    check_registers();
  endtask

  // --------------------------------------------------------------------------
  // latency
  // --------------------------------------------------------------------------

  // Slices 1 to 3 close the slot first and slice 0 ends it last. With a
  // flood, slices 1 to 3 first end 60 other slots, each pipe sending the end
  // that fills a row last, so the rows fill within a few cycles and the
  // three close engines then send partials for a hundred cycles or more.
  // The end of slice 0 follows the flood by flood_wait cycles. The flood
  // slots are begun after the slot and wait for slice 0, so no readout holds
  // the arbiter meanwhile.
  task automatic late_slice_latency(int slot, int flood_wait, output int measured);
    int    flood_first = 64;
    int    flood_slots = 60;
    bit    flood = flood_wait >= 0;
    bit    taken;
    string against;
    int    written_before [SLOTS];

    written_before = written_count;
    traffic.push_begin(slot);
    if (flood) for (int t = 0; t < flood_slots; t++) traffic.push_begin(flood_first + t);
    for (int p = 0; p < PIPES; p++) begin
      if (p < PIPES_PER_SLICE) traffic.push_report(p, slot, 2'b01, traffic.random_mask());
      else traffic.push_use(p, slot, 2);
    end
    wait_pipes();
    wait_cycles(40);

    if (flood) begin
      for (int p = PIPES_PER_SLICE; p < PIPES; p++) begin
        for (int t = 0; t < flood_slots; t++) begin
          if (t % PIPES_PER_SLICE != p % PIPES_PER_SLICE) traffic.push_report(p, flood_first + t, 2'b11, traffic.random_mask());
        end
        for (int t = 0; t < flood_slots; t++) begin
          if (t % PIPES_PER_SLICE == p % PIPES_PER_SLICE) traffic.push_report(p, flood_first + t, 2'b11, traffic.random_mask());
        end
      end
      wait_cycles(flood_wait);
    end

    for (int p = 0; p < PIPES_PER_SLICE; p++) tag_cycle[p] = -1;
    latency_from     = 64'h7FFF_FFFF_FFFF_FFFF;
    latency_aw_cycle = -1;
    latency_watch    = 1'b1;
    for (int p = 0; p < PIPES_PER_SLICE; p++) traffic.push_report(p, slot, 2'b10, traffic.random_mask(), 0, 1);
    do begin
      @(posedge clk);
      taken = 1'b1;
      for (int p = 0; p < PIPES_PER_SLICE; p++) taken &= tag_cycle[p] >= 0;
    end while (!taken);
    for (int p = 1; p < PIPES_PER_SLICE; p++) begin
      if (tag_cycle[p] != tag_cycle[0]) fail($sformatf("end marker of pipe %0d taken at cycle %0d, pipe 0 at %0d", p, tag_cycle[p], tag_cycle[0]));
    end
    latency_from = tag_cycle[0];

    if (flood) begin
      for (int p = 0; p < PIPES_PER_SLICE; p++) begin
        for (int t = 0; t < flood_slots; t++) traffic.push_report(p, flood_first + t, 2'b11, traffic.random_mask());
      end
    end
    wait_quiet();

    measured = int'(latency_aw_cycle - latency_from - 1);
    against  = flood ? $sformatf("after a flood by %0d cycles", flood_wait) : "alone";
    if (latency_aw_cycle < 0) fail($sformatf("slot %0d: no axi_awvalid after the end markers of slice 0", slot));
    else note($sformatf("slot %0d %s: last end marker at cycle %0d, axi_awvalid high after %0d cycles",
                        slot, against, latency_from, measured));
    for (int t = 0; t < SLOTS; t++) begin
      if (written_count[t] != written_before[t] + int'(t == slot || (flood && t >= flood_first && t < flood_first + flood_slots)))
        fail($sformatf("slot %0d: %0d results, %0d before the round", t, written_count[t], written_before[t]));
    end
  endtask

  task automatic test_latency();
    int     worst = 0;
    int     alone;
    int     contended;
    int     arbiter_wait = 0;
    int     measured;
    longint accept;
    int     slot;

    for (int round = 0; round < 3; round++) begin
      slot = 50 + round;
      traffic.push_begin(slot);
      for (int p = 0; p < PIPES; p++) begin
        traffic.push_report(p, slot, 2'b01, traffic.random_mask());
        traffic.push_report(p, slot, 2'b00, traffic.random_mask());
      end
      wait_pipes();
      wait_cycles(40);

      for (int p = 0; p < PIPES; p++) tag_cycle[p] = -1;
      latency_from     = 64'h7FFF_FFFF_FFFF_FFFF;
      latency_aw_cycle = -1;
      latency_watch    = 1'b1;
      for (int p = 0; p < PIPES; p++) traffic.push_report(p, slot, 2'b10, traffic.random_mask(), 0, 1);
      wait_pipes();
      accept = tag_cycle[0];
      for (int p = 0; p < PIPES; p++) begin
        if (tag_cycle[p] != accept) fail($sformatf("end marker of pipe %0d taken at cycle %0d, pipe 0 at %0d", p, tag_cycle[p], accept));
      end
      latency_from = accept;
      wait_quiet();
      if (latency_aw_cycle < 0) begin
        fail("no axi_awvalid after the end markers");
      end else begin
        measured = int'(latency_aw_cycle - accept - 1);
        note($sformatf("slot %0d: last end marker at cycle %0d, axi_awvalid high after %0d cycles", slot, accept, measured));
        if (measured > worst) worst = measured;
      end
    end

    $display("FIGURE end_to_write_cycles %0d", worst);
    if (worst > 26) fail($sformatf("end marker to axi_awvalid takes %0d cycles, limit 26", worst));

    // The partial arbiter admits a waiting partial after at most three of
    // other slices, one a cycle while no readout holds it. The close engines
    // send in bursts, so the end of slice 0 is swept over 8 cycles of the
    // flood.
    late_slice_latency(53, -1, alone);
    for (int offset = 0; offset < 8; offset++) begin
      late_slice_latency(54 + offset, 60 + offset, contended);
      if (contended - alone > arbiter_wait) arbiter_wait = contended - alone;
      if (contended - alone > 3)
        fail($sformatf("partial of slice 0 waited %0d cycles at the merge behind other slices, limit 3 grants", contended - alone));
    end
    $display("FIGURE arbiter_wait_cycles %0d", arbiter_wait);

    expect_no_flags();
    check_registers();
  endtask

  // --------------------------------------------------------------------------
  // reset_core
  // --------------------------------------------------------------------------

  bit apb_poll_stop = 1'b0;
  int apb_poll_errors_seen = 0;

  // ID reads all through the traffic: an error response carries zero data,
  // any other carries the ID
  task automatic poll_id();
    bit [31:0] data;
    bit        slverr;
    bit        completed;
    while (!apb_poll_stop) begin
      apb_access(1'b0, REG_ID, 32'h0, data, slverr, completed);
      if (completed && !slverr && data !== {16'h4F51, 8'd4, 8'(lanes)}) fail($sformatf("ID reads %h during traffic", data));
      if (completed && slverr) apb_poll_errors_seen++;
      repeat (traffic.rand_range(0, 3)) @(posedge pclk);
    end
  endtask

  task automatic test_reset_core();
    int post_slot;

    apb_poll_stop = 1'b0;
    fork
      poll_id();
    join_none

    for (int round = 0; round < 4; round++) begin
      arm_error_interrupt(88 + round);
      axi.aw_ready_percent = 70;
      axi.w_ready_percent  = 70;
      axi.b_delay_max      = 6;
      traffic.random_slot_low  = 0;
      traffic.random_slot_high = 31;
      traffic.push_random_batch(8, 30, 3, 0);
      wait_cycles(traffic.rand_range(40, 160));

      // a write whose address is taken but whose data is not, cut by the reset
      if (round == 1) begin
        axi.w_ready_percent = 0;
        for (int i = 0; i < 400 && axi.aw_count <= axi.w_count; i++) @(posedge clk);
        if (axi.aw_count <= axi.w_count) note("no write was left with its data pending");
      end

      post_slot = 120 + round;
      arm_reset_items(post_slot);
      note($sformatf("rst_n alone, %0.1f ns, traffic in flight", core_reset_ns));
      pulse_core_reset(core_reset_ns, 0.1 + 0.2 * round);
      axi.w_ready_percent = 70;
      wait_cycles(16);
      disarm_reset_items();
      wait_quiet();
      if (written_count[post_slot] == 0) fail($sformatf("no result for the BEGIN held through the reset (slot %0d)", post_slot));
      check_registers();
    end

    apb_poll_stop = 1'b1;
    wait_cycles(200);
    note($sformatf("ID reads ended in pslverr %0d times", apb_poll_errors_seen));

    // plain traffic after the last reset
    axi.aw_ready_percent = 100;
    axi.w_ready_percent  = 100;
    traffic.push_random_batch(6, 12, 2, 0);
    wait_quiet();
    expect_no_flags();
    check_registers();
  endtask

  // --------------------------------------------------------------------------
  // reset_apb
  // --------------------------------------------------------------------------

  task automatic test_reset_apb();
    real       slow_periods[]      = '{5.3, 5.9, 6.4, 7.1, 7.7, 8.6, 9.5};
    real       slow_core_periods[] = '{1.3, 1.9, 2.6, 3.3, 4.1, 5.6, 7.3};
    real       nominal_period_ns   = period_ns;
    bit [31:0] old_value;
    bit [31:0] new_value;
    bit [31:0] data;
    bit [31:0] result_data;
    bit        result_slverr;
    bit        result_completed;
    bit        result_done;
    bit        write;
    int        access_cycles;
    int        started;

    // the core keeps running through every presetn, with kind 0 enabled and
    // set, so that the pin falls and returns with each one
    arm_error_interrupt(94);
    traffic.push_query(60, 300, 1'b0, 2);
    traffic.push_query(61, 200, 1'b1, 3);
    traffic.push_query(62, 250, 1'b0, 1);

    reg_read(REG_CONFIG, data);
    access_cycles = 0;
    begin
      bit slverr, completed, timed_out;
      apb.transfer(1'b0, REG_ID, 32'h0, data, slverr, completed, timed_out, access_cycles);
    end
    note($sformatf("an APB read takes %0d access cycles", access_cycles));

    config_stable = 1'b0;
    old_value = model.config_reg;
    for (int k = 0; k <= access_cycles + 2; k++) begin
      for (int kind = 0; kind < 2; kind++) begin
        write     = (kind == 0);
        new_value = (32'h0000_1000 * (k % 15 + 1)) | 32'h0000_0200 | 32'(k % 16);
        result_done = 1'b0;
        started     = apb.started;
        fork
          begin
            apb_access(write, write ? REG_CONFIG : REG_ID, new_value, result_data, result_slverr, result_completed);
            result_done = 1'b1;
          end
        join_none
        wait (apb.started != started);

        // presetn in the k-th pclk cycle of the transfer, the setup cycle first
        repeat (k) @(posedge pclk);
        #(1.3 * 1ns);
        presetn = 1'b0;
        #(apb_reset_ns * 1ns);
        presetn = 1'b1;
        while (!result_done) @(posedge pclk);

        if (result_completed && result_slverr) fail("pslverr on an access while the core was running");
        if (!write && result_completed && result_data !== {16'h4F51, 8'd4, 8'(lanes)})
          fail($sformatf("ID reads %h when presetn came in cycle %0d", result_data, k));

        // first access after release
        reg_read(REG_CONFIG, data);
        if (write) begin
          if (result_completed && data !== (new_value & 32'h0000_F7FF))
            fail($sformatf("CONFIG %h after a completed write of %h", data, new_value));
          if (!result_completed && data !== old_value && data !== (new_value & 32'h0000_F7FF))
            fail($sformatf("CONFIG %h after a write of %h cut by presetn, old %h", data, new_value, old_value));
          model.config_reg = data;
        end else if (data !== old_value) begin
          fail($sformatf("CONFIG %h after presetn, expected %h", data, old_value));
        end

        // a later write must not be undone by a replay of the cut one
        new_value = 32'h0000_0030 ^ 32'(k);
        reg_write(REG_CONFIG, new_value);
        reg_expect(REG_CONFIG, new_value & 32'h0000_F7FF, '1, "CONFIG after presetn and rewrite");
        old_value = model.config_reg;
      end
    end

    // the writes in flight may carry attributes from any of the values above
    reg_write(REG_CONFIG, 32'h0000_0030);
    wait_quiet();
    config_stable = 1'b1;
    expect_flag(ERR_RESERVED_OP, 94);
    clear_errors();
    expect_no_flags();
    check_registers();

    // plain traffic with the final attributes
    traffic.push_query(63, 20);
    wait_quiet();
    check_registers();

    // Slower pclk periods move the acknowledge across pclk edges, so that
    // the crossing is seen at every count of pclk cycles.
    foreach (slow_periods[i]) begin
      pclk_period_ns = slow_periods[i];
      repeat (3) @(posedge pclk);
      for (int k = 0; k < 4; k++) begin
        new_value = 32'h0000_0030 | 32'(k + i) << 12 | 32'(i);
        reg_write(REG_CONFIG, new_value);
        reg_expect(REG_CONFIG, new_value, '1, $sformatf("CONFIG at a pclk period of %0.2f ns", pclk_period_ns));
        reg_expect(REG_ID, {16'h4F51, 8'd4, 8'(lanes)}, '1, "ID");
        repeat (k) @(posedge pclk);
      end
    end
    pclk_period_ns = 5.0;

    // A slower core clock makes the core side take the access one or more
    // pclk edges after its setup. The 8-cycle limit holds at the nominal
    // clocks only, so it is not checked here.
    apb_timed = 1'b0;
    foreach (slow_core_periods[i]) begin
      period_ns = slow_core_periods[i];
      repeat (3) @(posedge clk);
      for (int k = 0; k < 3; k++) begin
        new_value = 32'h0000_0030 | 32'(k + 2 * i) << 12 | 32'(i + 1);
        reg_write(REG_CONFIG, new_value);
        reg_expect(REG_CONFIG, new_value, '1, $sformatf("CONFIG at a clk period of %0.2f ns", period_ns));
        reg_expect(REG_ID, {16'h4F51, 8'd4, 8'(lanes)}, '1, "ID");
        repeat (k) @(posedge pclk);
      end
    end
    period_ns = nominal_period_ns;
    apb_timed = 1'b1;
    repeat (3) @(posedge clk);
    reg_write(REG_CONFIG, 32'h0000_0030);
    check_registers();
  endtask

  // --------------------------------------------------------------------------
  // reset_both
  // --------------------------------------------------------------------------

  task automatic test_reset_both();
    bit [31:0] data;
    bit [31:0] value;
    bit [31:0] result_data;
    bit        result_slverr;
    bit        result_completed;
    bit        result_done;
    bit        write;
    int        access_clk;
    int        started;
    longint    start_cycle;
    int        post_slot;
    int        released [2];

    // both together in mid-traffic
    for (int round = 0; round < 2; round++) begin
      arm_error_interrupt(92 + round);
      axi.aw_ready_percent = 80;
      axi.w_ready_percent  = 60;
      traffic.random_slot_low  = 0;
      traffic.random_slot_high = 31;
      traffic.push_random_batch(6, 20, 2, 0);
      wait_cycles(traffic.rand_range(30, 120));
      post_slot = 110 + round;
      arm_reset_items(post_slot);
      note("rst_n and presetn together in mid-traffic");
      pulse_both_resets(core_reset_ns, 0.45);
      read_after_core_reset(REG_ID, {16'h4F51, 8'd4, 8'(lanes)}, "ID");
      wait_cycles(16);
      disarm_reset_items();
      wait_quiet();
      if (written_count[post_slot] == 0) fail($sformatf("no result for the BEGIN held through the reset (slot %0d)", post_slot));
      check_registers();
    end
    axi.aw_ready_percent = 100;
    axi.w_ready_percent  = 100;

    // length of one APB access in clk cycles
    start_cycle = cycle;
    reg_read(REG_ID, data);
    access_clk = int'(cycle - start_cycle) + 2;
    note($sformatf("an APB read spans about %0d clk cycles", access_clk));

    // rst_n alone in each clk cycle of an APB transfer
    for (int k = 0; k <= access_clk; k++) begin
      write = (k % 2 == 1);
      value = 32'h0000_0100 | 32'((k % 14) + 1) << 12 | 32'h0000_0005;
      reg_write(REG_CONFIG, value);
      reg_expect(REG_CONFIG, value & 32'h0000_F7FF, '1, "CONFIG before rst_n");
      result_done = 1'b0;
      started     = apb.started;
      fork
        begin
          apb_access(write, REG_CONFIG, value ^ 32'h0000_3000, result_data, result_slverr, result_completed);
          result_done = 1'b1;
        end
      join_none
      wait (apb.started != started);
      repeat (k) @(posedge clk);
      #(0.3 * period_ns * 1ns);
      rst_n = 1'b0;
      #(core_reset_ns * 1ns);
      rst_n = 1'b1;
      while (!result_done) @(posedge clk);

      if (!result_completed) fail($sformatf("APB access cut short by rst_n in cycle %0d", k));
      if (access_cycles > 8) fail($sformatf("APB access met rst_n in cycle %0d and took %0d pclk cycles", k, access_cycles));
      if (!write && result_completed && !result_slverr && result_data !== (value & 32'h0000_F7FF))
        fail($sformatf("CONFIG reads %h with rst_n in cycle %0d, expected %h", result_data, k, value));

      // access in the first cycle after release, then the reset value
      read_after_core_reset(REG_CONFIG, 32'h0000_0030, "CONFIG");
    end

    // a long core reset must not hold the APB bus
    fork
      begin
        rst_n = 1'b0;
        #(10000.0 * 1ns);
        rst_n = 1'b1;
      end
    join_none
    repeat (6) @(posedge pclk);
    for (int i = 0; i < 5; i++) begin
      bit slverr, completed, timed_out;
      int cycles;
      apb.transfer(i % 2 == 1, REG_CONFIG, 32'h1234, data, slverr, completed, timed_out, cycles);
      if (!completed || !slverr || data !== 32'h0 || cycles > 8)
        fail($sformatf("APB access during a long rst_n: completed %b pslverr %b data %h in %0d cycles", completed, slverr, data, cycles));
    end
    while (!rst_n) @(posedge clk);
    read_after_core_reset(REG_CONFIG, 32'h0000_0030, "CONFIG after a long rst_n");

    // both resets in each pclk cycle of an APB transfer
    for (int k = 0; k <= 5; k++) begin
      result_done = 1'b0;
      started     = apb.started;
      fork
        begin
          apb_access(1'b1, REG_CONFIG, 32'h0000_5A00 | 32'(k), result_data, result_slverr, result_completed);
          result_done = 1'b1;
        end
      join_none
      wait (apb.started != started);
      repeat (k) @(posedge pclk);
      #(2.1 * 1ns);
      rst_n   = 1'b0;
      presetn = 1'b0;
      #(core_reset_ns * 1ns);
      rst_n   = 1'b1;
      presetn = 1'b1;
      while (!result_done) @(posedge pclk);
      read_after_core_reset(REG_CONFIG, 32'h0000_0030, "CONFIG after both resets");
    end

    traffic.push_query(70, 10, 1'b0, 1);
    traffic.push_query(71, 5, 1'b1);
    wait_quiet();
    expect_no_flags();
    check_registers();

    // In test mode the pin bypasses the reset synchronizer, so cmd_ready
    // rises two edges sooner than after the same reset in the functional mode
    for (int mode = 0; mode < 2; mode++) begin
      reset_bypassed = 1'(mode);
      test_mode      = 1'(mode);
      pulse_core_reset(core_reset_ns);
      released[mode] = 0;
      while (cmd_ready !== 1'b1 && released[mode] < 12) begin
        @(posedge clk);
        released[mode]++;
      end
      if (cmd_ready !== 1'b1) fail($sformatf("cmd_ready not raised 12 edges after rst_n release, test_mode %0d", mode));
      wait_cycles(8);
    end
    note($sformatf("cmd_ready rises %0d edges after rst_n release, %0d in test mode", released[0], released[1]));
    if (released[1] > released[0] - 2)
      fail($sformatf("cmd_ready rises %0d edges after rst_n release in test mode, %0d in the functional mode",
                     released[1], released[0]));
    test_mode      = 1'b0;
    wait_cycles(20);
    reset_bypassed = 1'b0;
    read_after_core_reset(REG_CONFIG, 32'h0000_0030, "CONFIG after a reset in test mode");
    traffic.push_query(72, 4);
    wait_quiet();
    expect_no_flags();
    check_registers();
  endtask

  // --------------------------------------------------------------------------
  // reuse
  // --------------------------------------------------------------------------

  task automatic test_reuse();
    longint expected;
    int     slot_q;
    int     written_before [SLOTS];
    longint first_use [SLOTS];

    // R7 and the next use of its slot B
    run_case_file("tests/cases/r7_early_partial.txt");
    check_registers();
    clear_errors();

    // S1: a use early in every slice completes at once with zero
    slot_q = 4;
    traffic.push_begin(slot_q);
    traffic.push_begin(3);
    traffic.push_all_open(slot_q, 1);
    traffic.push_all_use(3, 2);
    wait_pipes();
    wait_cycles(60);
    traffic.push_all_use(3, 2);
    wait_pipes();
    wait_cycles(60);
    expect_flag(ERR_EARLY_PARTIAL, 3);
    traffic.push_all_end(slot_q);
    wait_quiet();
    traffic.push_begin(3);
    wait_quiet();
    expect_written(3, 64'd0, 2);
    check_registers();
    clear_errors();

    // S1: slice 0 early, slices 1 to 3 give the next use alone
    slot_q = 8;
    traffic.push_begin(slot_q);
    traffic.push_begin(5);
    traffic.push_all_open(slot_q, 1);
    traffic.push_all_use(5, 4);
    wait_pipes();
    wait_cycles(60);
    traffic.push_slice_use(0, 5, 3);
    wait_pipes();
    wait_cycles(60);
    expect_flag(ERR_EARLY_PARTIAL, 5);
    traffic.push_all_end(slot_q);
    wait_quiet();
    for (int s = 0; s < SLICES; s++) traffic.pushed_count[5][s] = 0;
    traffic.push_begin(5);
    for (int s = 1; s < SLICES; s++) traffic.push_slice_use(s, 5, 3);
    wait_quiet();
    expected = traffic.pushed_count[5][1] + traffic.pushed_count[5][2] + traffic.pushed_count[5][3];
    expect_written(5, 64'(expected), 2);
    check_registers();
    clear_errors();

    // S2: uses 2 and 3 behind a waiting use 1 fail the slot
    slot_q = 7;
    traffic.push_begin(slot_q);
    traffic.push_begin(6);
    traffic.push_all_open(slot_q, 1);
    traffic.push_all_use(6, 3);
    wait_pipes();
    wait_cycles(60);
    for (int p = 0; p < PIPES; p++) begin
      traffic.push_use(p, 6, 2);
      traffic.push_use(p, 6, 2);
    end
    wait_pipes();
    wait_cycles(80);
    expect_flag(ERR_EARLY_PARTIAL, 6);
    expect_flag(ERR_FAILED_SLOT, 6);
    check_registers();
    clear_errors();

    // the use in flight when slot 6 failed is read out normally, without a
    // flag, and each later BEGIN gives 0 with kind 3
    traffic.push_all_end(slot_q);
    wait_quiet();
    if (written_count[6] != 1) fail("S2: the use in flight when slot 6 failed was not written");
    expect_no_flags();
    check_registers();
    traffic.push_begin(6);
    wait_quiet();
    expect_written(6, 64'd0, 2);
    expect_flag(ERR_FAILED_SLOT, 6);
    check_registers();
    clear_errors();
    traffic.push_begin(6, 1'b1);
    wait_quiet();
    expect_written(6, 64'd0, 3);
    expect_flag(ERR_FAILED_SLOT, 6);
    expect_no_flags(8'h08);
    check_registers();
    clear_errors();
    traffic.push_all_use(6, 2);
    wait_pipes();
    wait_cycles(60);
    traffic.push_begin(6);
    wait_quiet();
    expect_written(6, 64'd0, 4);
    check_registers();
    clear_errors();

    // BEGINs to slot 9 in flight wait at the head of the command path with
    // the commands behind them, in order. Slot 10's reports arrive ahead of
    // its BEGIN, its result follows the second use of slot 9 in begin order,
    // and slot 12 finds the path full.
    traffic.push_begin(9);
    traffic.push_begin(9);
    traffic.push_command(2'd2, 78, traffic.next_address());
    traffic.push_command(OP_BEGIN_COUNT, 10, traffic.next_address() | 48'h4);
    traffic.push_begin(9, 1'b1);
    traffic.push_begin(12);
    traffic.push_all_use(10, 2);
    wait_pipes();
    wait_cycles(80);
    if (model.path.size() != 4)
      fail($sformatf("%0d commands accepted behind the waiting BEGIN to slot 9, the path holds three", model.path.size() - 1));
    if (cmd_ready !== 1'b0 || !(cmd_valid && cmd_slot == 7'd12))
      fail("BEGIN to slot 12 not held at the port with the command path full");
    expect_no_flags();
    check_registers();

    for (int use_index = 1; use_index <= 3; use_index++) begin
      for (int s = 0; s < SLICES; s++) traffic.pushed_count[9][s] = 0;
      traffic.push_all_use(9, 2);
      if (use_index == 3) traffic.push_all_use(12, 2);
      wait_quiet(4000);
      expected = traffic.pushed_total(9);
      expect_written(9, (use_index == 3) ? 64'(expected != 0) : 64'(expected), use_index);
      case (use_index)
        1: begin
          if (written_count[10] != 0) fail("slot 10 written ahead of the second use of slot 9");
          expect_flag(ERR_RESERVED_OP, 78);
          expect_flag(ERR_UNALIGNED, 10);
          if (model.path.size() != 2 || model.path[0].slot != 9 || model.path[1].slot != 12)
            fail($sformatf("after the first readout of slot 9: %0d commands in the path, expected the third BEGIN to slot 9 and slot 12",
                           model.path.size()));
          if (written_count[12] != 0) fail("slot 12 written ahead of its BEGIN");
          check_registers();
          clear_errors();
        end
        2: begin
          expect_written(10, 64'(traffic.pushed_total(10)), 1);
          if (written_count[12] != 0) fail("slot 12 written ahead of its BEGIN");
        end
        3: expect_written(12, 64'(traffic.pushed_total(12)), 1);
      endcase
    end
    if (model.path.size() != 0) fail($sformatf("%0d commands left in the path", model.path.size()));
    expect_no_flags();
    check_registers();

    // R1: rst_n while slots hold one to three slice bits, then reuse of
    // those slots behind another slot in begin order
    traffic.push_begin(20);
    traffic.push_all_open(20, 1);
    for (int t = 0; t < 3; t++) begin
      traffic.push_begin(21 + t);
      for (int s = 0; s <= t; s++) traffic.push_slice_use(s, 21 + t, 3);
    end
    traffic.push_slice_use(0, 6, 2);
    wait_pipes();
    wait_cycles(60);
    pulse_core_reset(core_reset_ns, 0.6);
    wait_cycles(20);
    traffic.push_begin(24);
    for (int t = 0; t < 3; t++) traffic.push_begin(21 + t);
    traffic.push_begin(6);
    for (int t = 0; t < 3; t++) traffic.push_all_use(21 + t, 2);
    traffic.push_all_use(6, 2);
    wait_pipes();
    wait_cycles(60);
    if (written_count[21] + written_count[22] + written_count[23] != 0 || written_count[6] != 4)
      fail("R1: a result was written ahead of slot 24");
    traffic.push_all_use(24, 2);
    wait_quiet();
    for (int t = 21; t <= 24; t++) begin
      expected = 0;
      for (int s = 0; s < SLICES; s++) expected += traffic.pushed_count[t][s];
      expect_written(t, 64'(expected), 1);
    end
    expected = 0;
    for (int s = 0; s < SLICES; s++) expected += traffic.pushed_count[6][s];
    expect_written(6, 64'(expected), 5);
    expect_no_flags();
    check_registers();

    // Every slot twice in a row. The second BEGIN arrives while the first
    // use is in flight and must wait at the head of the command path, and the
    // second use must start from an empty mask once the first is read out.
    for (int t = 0; t < SLOTS; t++) written_before[t] = written_count[t];
    for (int t = 0; t < SLOTS; t++) begin
      traffic.push_begin(t, t % 3 == 1);
      traffic.push_begin(t, t % 5 == 2);
      wait_cycles(12);
      traffic.slot_busy[t] = 1'b1;
      traffic.push_all_one(t);
      for (int i = 0; i < 2000 && traffic.slot_busy[t]; i++) @(posedge clk);
      if (traffic.slot_busy[t]) begin
        fail($sformatf("slot %0d: first of two uses never written", t));
        dump_state();
        break;
      end
      traffic.push_all_one(t);
    end
    wait_quiet();
    for (int t = 0; t < SLOTS; t++)
      if (written_count[t] != written_before[t] + 2)
        fail($sformatf("slot %0d: %0d results for two uses", t, written_count[t] - written_before[t]));
    expect_no_flags();
    check_registers();

    // Slice t mod 4 sends an early partial to every slot t whose bit 2 equals
    // the pass while slot 127 holds the head. Each slot is read out after its
    // partner (slot ^ 4), and its next use then comes from the slices still
    // due. Its readout must repeat kind 2 for exactly the slots that had one.
    // The pipes of a slice start a cycle apart, in the opposite order in the
    // second pass, so that each pipe ends every slot ahead of the others once.
    for (int pass = 0; pass < 2; pass++) begin
      traffic.push_begin(127);
      for (int p = 0; p < PIPES; p++)
        traffic.push_report(p, 127, 2'b01, traffic.random_mask(), pass ? 7 - p % PIPES_PER_SLICE : p % PIPES_PER_SLICE);
      for (int block = 0; block < SLOTS / 8; block++) begin
        for (int i = 0; i < 8; i++) begin
          slot_q = 8 * block + (i + 4 - 4 * pass) % 8;
          if (slot_q == 127) continue;
          traffic.push_begin(slot_q);
          traffic.push_all_one(slot_q);
        end
      end
      for (int t = 0; t < 127; t++) if (t[2] == pass[0]) traffic.push_slice_one(t % SLICES, t, traffic.random_mask());
      wait_pipes();
      wait_cycles(300);
      clear_errors();
      traffic.push_all_end(127);
      wait_quiet(40000);
      expect_no_flags();
      check_registers();
      for (int t = 0; t < 127; t++) begin
        traffic.push_begin(t);
        for (int s = 0; s < SLICES; s++)
          if (t[2] != pass[0] || s != t % SLICES) traffic.push_slice_one(s, t, traffic.random_mask());
        wait_quiet();
        if (t[2] == pass[0]) expect_flag(ERR_EARLY_PARTIAL, t);
        check_error_registers(8'h04);
        if (model.err_flags != 8'h00) clear_errors();
      end
    end
    check_registers();

    // Every slot fails while its use waits for three slices. Slice t mod 4
    // closes three uses of slot t ahead of the others, the second an early
    // partial and the third failing the slot. Which slot ERR_SLOT_2 and
    // ERR_SLOT_3 record is free here, so only ERR_STATUS is compared.
    clear_errors();
    for (int t = 0; t < SLOTS; t++) begin
      for (int s = 0; s < SLICES; s++) traffic.pushed_count[t][s] = 0;
      traffic.push_begin(t);
    end
    for (int use_index = 0; use_index < 3; use_index++) begin
      for (int t = 0; t < SLOTS; t++) traffic.push_slice_one(t % SLICES, t, traffic.random_mask());
      wait_pipes();
      wait_cycles(300);
      if (use_index == 0)
        for (int t = 0; t < SLOTS; t++) first_use[t] = traffic.pushed_count[t][t % SLICES];
    end
    if (model.err_flags != 8'h0C) fail($sformatf("reference model: flags %b with every slot failing", model.err_flags));
    reg_expect(REG_ERR_STATUS, model.reg_read(REG_ERR_STATUS), '1, "ERR_STATUS with every slot failing");
    clear_errors();

    // the uses in flight complete with their own sums and no flag
    for (int t = 0; t < SLOTS; t++) begin
      for (int s = 0; s < SLICES; s++) if (s != t % SLICES) traffic.push_slice_one(s, t, traffic.random_mask());
    end
    wait_quiet(40000);
    for (int t = 0; t < SLOTS; t++) begin
      expected = first_use[t];
      for (int s = 0; s < SLICES; s++) if (s != t % SLICES) expected += traffic.pushed_count[t][s];
      expect_written(t, 64'(expected));
    end
    expect_no_flags();
    check_registers();

    // each BEGIN to a failed slot is written as 0 with kind 3 and its slot
    for (int t = 0; t < SLOTS; t++) begin
      written_before[t] = written_count[t];
      traffic.push_begin(t, t % 2 == 1);
      for (int i = 0; i < 400 && written_count[t] == written_before[t]; i++) @(posedge clk);
      if (written_count[t] == written_before[t]) begin
        fail($sformatf("BEGIN to failed slot %0d not written", t));
        dump_state();
        break;
      end
      expect_written(t, 64'd0);
      reg_expect(REG_ERR_SLOT + 12'(4 * ERR_FAILED_SLOT), 32'h8000_0000 | 32'(t), '1, "ERR_SLOT_3");
      reg_write(REG_ERR_STATUS, 32'h0000_0008);
    end
    expect_no_flags();

    // partials to failed slots are dropped with kind 3 alone
    for (int t = 0; t < SLOTS; t++) traffic.push_slice_one(t % SLICES, t, traffic.random_mask());
    wait_quiet();
    expect_no_flags(8'h08);
    reg_expect(REG_ERR_STATUS, model.reg_read(REG_ERR_STATUS), '1, "ERR_STATUS after partials to failed slots");
    clear_errors();

    // only rst_n clears the failed slots
    pulse_core_reset(core_reset_ns, 0.5);
    wait_cycles(20);
    for (int t = 0; t < SLOTS; t++) begin
      for (int s = 0; s < SLICES; s++) traffic.pushed_count[t][s] = 0;
      traffic.push_begin(t, t % 4 == 3);
      traffic.push_all_one(t);
    end
    wait_quiet(40000);
    for (int t = 0; t < SLOTS; t++) if (t % 4 != 3) expect_written(t, 64'(traffic.pushed_total(t)));
    expect_no_flags();
    check_registers();
  endtask

  // --------------------------------------------------------------------------
  // markers
  // --------------------------------------------------------------------------

  task automatic test_markers();
    int        slot;
    int        skipped;
    int        next_use;
    int        owner;
    int        skipped_run [PIPES_PER_SLICE];
    int        run_gaps [5] = '{0, 0, 2, 0, 3};
    bit [63:0] mask;

    // R6: end then begin on one pipe at gaps 0 to 3, the rest of its slice
    // late. The begin is held only while its own end is in the lane, then
    // finds that end recorded and starts a skipped run. Use 1 keeps the
    // counts of the open use, use 2 closes without pipe 0, use 3 is normal.
    for (int gap = 0; gap < 4; gap++) begin
      slot = 20 + gap;
      traffic.push_begin(slot);
      for (int p = 0; p < PIPES; p++) begin
        if (p / PIPES_PER_SLICE == 0) traffic.push_use(p, slot, 3, 0, 1'b1, 1'b0);
        else traffic.push_use(p, slot, 3);
      end
      traffic.push_report(0, slot, 2'b10, traffic.random_mask());
      skipped = 0;
      for (int i = 0; i < 3; i++) begin
        mask = traffic.random_mask() | 64'h1;
        skipped += $countones(mask);
        traffic.push_report(0, slot, (i == 0) ? 2'b01 : (i == 2) ? 2'b10 : 2'b00, mask, (i == 0) ? gap : 0);
      end
      wait_cycles(40);
      expect_flag(ERR_DOUBLE_BEGIN, slot, 0);
      if (written_count[slot] != 0) fail($sformatf("R6 gap %0d: slot %0d closed without the ends of pipes 1 to 7", gap, slot));
      check_error_registers(8'hE0);
      clear_errors();
      for (int l = 1; l < PIPES_PER_SLICE; l++) traffic.push_report(l, slot, 2'b10, traffic.random_mask());
      wait_quiet();
      expect_written(slot, 64'(traffic.pushed_total(slot) - skipped), 1);

      for (int t = 0; t < SLICES; t++) traffic.pushed_count[slot][t] = 0;
      traffic.push_begin(slot);
      for (int p = 1; p < PIPES; p++) traffic.push_use(p, slot, 2);
      wait_quiet();
      expect_written(slot, 64'(traffic.pushed_total(slot)), 2);
      expect_no_flags();
      check_error_registers(8'hE0);

      for (int t = 0; t < SLICES; t++) traffic.pushed_count[slot][t] = 0;
      traffic.push_query(slot, 2);
      wait_quiet();
      expect_written(slot, 64'(traffic.pushed_total(slot)), 3);
      expect_no_flags();
      check_registers();
      clear_errors();
    end

    // Early reuse on every local pipe at once, pipes 0 and 1 in slice 0, 2
    // and 3 in slice 1 and so on, each on its own slot. The skipped run has a
    // report right behind its begin and others after gaps, so that both the
    // pop of the last cycle and the stored run bit decide the skip.
    for (int l = 0; l < PIPES_PER_SLICE; l++) begin
      slot  = 64 + l;
      owner = (l / 2) * PIPES_PER_SLICE + l;
      traffic.push_begin(slot);
      for (int p = 0; p < PIPES; p++) begin
        if (p / PIPES_PER_SLICE == l / 2 && p != owner) traffic.push_use(p, slot, 3, 0, 1'b1, 1'b0);
        else traffic.push_use(p, slot, 3);
      end
    end
    wait_pipes();
    wait_cycles(30);

    for (int l = 0; l < PIPES_PER_SLICE; l++) begin
      slot  = 64 + l;
      owner = (l / 2) * PIPES_PER_SLICE + l;
      skipped_run[l] = 0;
      for (int i = 0; i < 5; i++) begin
        mask = traffic.random_mask() | 64'h1;
        skipped_run[l] += $countones(mask);
        traffic.push_report(owner, slot, (i == 0) ? 2'b01 : (i == 4) ? 2'b10 : 2'b00, mask, run_gaps[i]);
      end
    end
    wait_pipes();
    wait_cycles(40);
    expect_flag(ERR_DOUBLE_BEGIN, 64, 0);
    expect_no_flags(8'h20);
    check_error_registers(8'hE0);
    clear_errors();

    for (int l = 0; l < PIPES_PER_SLICE; l++) begin
      slot  = 64 + l;
      owner = (l / 2) * PIPES_PER_SLICE + l;
      for (int p = (l / 2) * PIPES_PER_SLICE; p < (l / 2 + 1) * PIPES_PER_SLICE; p++)
        if (p != owner) traffic.push_report(p, slot, 2'b10, traffic.random_mask());
    end
    wait_quiet();
    for (int l = 0; l < PIPES_PER_SLICE; l++) expect_written(64 + l, 64'(traffic.pushed_total(64 + l) - skipped_run[l]), 1);
    expect_no_flags();

    // the next use closes with the owner's end already kept
    for (int l = 0; l < PIPES_PER_SLICE; l++) begin
      slot  = 64 + l;
      owner = (l / 2) * PIPES_PER_SLICE + l;
      for (int t = 0; t < SLICES; t++) traffic.pushed_count[slot][t] = 0;
      traffic.push_begin(slot);
      for (int p = 0; p < PIPES; p++) if (p != owner) traffic.push_use(p, slot, 2);
    end
    wait_quiet();
    for (int l = 0; l < PIPES_PER_SLICE; l++) expect_written(64 + l, 64'(traffic.pushed_total(64 + l)), 2);
    expect_no_flags();
    check_registers();

    // S3: pipe 0 ends slot 5 and begins its next use before pipe 4, which
    // shares lane 0 with it at four lanes, has ended. That use is skipped.
    traffic.push_begin(5);
    for (int p = 0; p < PIPES; p++) traffic.push_use(p, 5, 2, 0, 1'b1, p != 4);
    traffic.push_use(0, 5, 2);
    wait_cycles(50);
    expect_flag(ERR_DOUBLE_BEGIN, 5, 0);
    traffic.push_report(4, 5, 2'b10, traffic.random_mask());
    wait_quiet();
    if (written_count[5] != 1) fail("S3: slot 5 never closed");
    check_registers();
    clear_errors();
    traffic.push_begin(5);
    for (int p = 1; p < PIPES; p++) traffic.push_use(p, 5, 2);
    wait_quiet();
    if (written_count[5] != 2) fail("S3: second use of slot 5 not written");
    expect_no_flags();
    check_registers();

    // Pipe 0 fills the row of slot 24 + gap behind three rows of its own
    // that keep the close engine busy, and begins the slot again at once.
    // The begin is held for its end in the lane and then for the close, so
    // its use is counted in full as the next one.
    for (int gap = 0; gap < 4; gap++) begin
      slot = 24 + gap;
      traffic.push_begin(slot);
      for (int t = 0; t < 3; t++) traffic.push_begin(40 + 3 * gap + t);
      for (int p = 0; p < PIPES; p++) begin
        traffic.push_use(p, slot, 2, 0, 1'b1, p != 0);
        for (int t = 0; t < 3; t++) traffic.push_use(p, 40 + 3 * gap + t, 1, 0, 1'b1, p != 0);
      end
      wait_pipes();
      wait_cycles(30);
      for (int t = 0; t < 3; t++) traffic.push_report(0, 40 + 3 * gap + t, 2'b10, traffic.random_mask());
      traffic.push_report(0, slot, 2'b10, traffic.random_mask());
      next_use = 0;
      for (int i = 0; i < 3; i++) begin
        mask = traffic.random_mask() | 64'h1;
        next_use += $countones(mask);
        traffic.push_report(0, slot, (i == 0) ? 2'b01 : (i == 2) ? 2'b10 : 2'b00, mask, (i == 0) ? gap : 0);
      end
      wait_quiet();
      expect_written(slot, 64'(traffic.pushed_total(slot) - next_use), 1);
      for (int t = 0; t < 3; t++) expect_written(40 + 3 * gap + t, 64'(traffic.pushed_total(40 + 3 * gap + t)), 1);
      expect_no_flags();

      for (int t = 0; t < SLICES; t++) traffic.pushed_count[slot][t] = 0;
      traffic.push_begin(slot);
      for (int p = 1; p < PIPES; p++) traffic.push_use(p, slot, 2);
      wait_quiet();
      expect_written(slot, 64'(traffic.pushed_total(slot) + next_use), 2);
      expect_no_flags();
      check_registers();
    end

    // double begin on pipe 9
    traffic.push_begin(30);
    for (int p = 0; p < PIPES; p++) begin
      if (p == 9) begin
        traffic.push_report(p, 30, 2'b01, traffic.random_mask());
        traffic.push_report(p, 30, 2'b01, traffic.random_mask());
        traffic.push_report(p, 30, 2'b10, traffic.random_mask());
      end else traffic.push_use(p, 30, 2);
    end
    wait_quiet();
    expect_flag(ERR_DOUBLE_BEGIN, 30, 9);
    check_registers();
    clear_errors();

    // end without begin on pipe 17
    traffic.push_begin(31);
    for (int p = 0; p < PIPES; p++) begin
      if (p == 17) begin
        traffic.push_report(p, 31, 2'b00, traffic.random_mask());
        traffic.push_report(p, 31, 2'b10, traffic.random_mask());
      end else traffic.push_use(p, 31, 2);
    end
    wait_quiet();
    expect_flag(ERR_END_NO_BEGIN, 31, 17);
    check_registers();
    clear_errors();

    // double end on pipe 26, the rest of slice 3 late
    traffic.push_begin(32);
    for (int p = 0; p < PIPES; p++) begin
      if (p == 26) begin
        traffic.push_report(p, 32, 2'b01, traffic.random_mask());
        traffic.push_report(p, 32, 2'b10, traffic.random_mask());
        traffic.push_report(p, 32, 2'b10, traffic.random_mask());
      end else if (p / PIPES_PER_SLICE == 3) traffic.push_use(p, 32, 2, 0, 1'b1, 1'b0);
      else traffic.push_use(p, 32, 2);
    end
    wait_cycles(60);
    for (int p = 3 * PIPES_PER_SLICE; p < 4 * PIPES_PER_SLICE; p++) if (p != 26) traffic.push_report(p, 32, 2'b10, traffic.random_mask());
    wait_quiet();
    expect_flag(ERR_DOUBLE_END, 32, 26);
    check_registers();
    clear_errors();

    // every pipe kind in every slice, each on its own local pipe, so that
    // ERR_SLOT_5 to 7 show the global pipe of each slice
    for (int s = 0; s < SLICES; s++) begin
      int first  = s * PIPES_PER_SLICE;
      int double_begin = first + (3 * s + 1) % PIPES_PER_SLICE;
      int no_begin     = first + (3 * s + 4) % PIPES_PER_SLICE;
      int double_end   = first + (3 * s + 6) % PIPES_PER_SLICE;
      slot = 34 + s;
      traffic.push_begin(slot);
      for (int p = 0; p < PIPES; p++) begin
        if (p == double_begin) begin
          traffic.push_report(p, slot, 2'b01, traffic.random_mask());
          traffic.push_report(p, slot, 2'b01, traffic.random_mask());
          traffic.push_report(p, slot, 2'b10, traffic.random_mask());
        end else if (p == no_begin) begin
          traffic.push_report(p, slot, 2'b00, traffic.random_mask());
          traffic.push_report(p, slot, 2'b10, traffic.random_mask(), 30);
        end else if (p == double_end) begin
          traffic.push_report(p, slot, 2'b01, traffic.random_mask());
          traffic.push_report(p, slot, 2'b10, traffic.random_mask());
          traffic.push_report(p, slot, 2'b10, traffic.random_mask(), 60);
        end else if (p / PIPES_PER_SLICE == s) traffic.push_use(p, slot, 2, 0, 1'b1, 1'b0);
        else traffic.push_use(p, slot, 2);
      end
      wait_pipes();
      wait_cycles(30);
      for (int p = first; p < first + PIPES_PER_SLICE; p++)
        if (p != double_begin && p != no_begin && p != double_end) traffic.push_report(p, slot, 2'b10, traffic.random_mask());
      wait_quiet();
      expect_flag(ERR_DOUBLE_BEGIN, slot, double_begin);
      expect_flag(ERR_END_NO_BEGIN, slot, no_begin);
      expect_flag(ERR_DOUBLE_END, slot, double_end);
      check_registers();
      clear_errors();
    end

    // double begin, then a second end before the close, on each pipe alone
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      int first = (pipe / PIPES_PER_SLICE) * PIPES_PER_SLICE;
      traffic.push_begin(38);
      for (int p = 0; p < PIPES; p++) begin
        if (p == pipe) begin
          traffic.push_report(p, 38, 2'b01, traffic.random_mask());
          traffic.push_report(p, 38, 2'b01, traffic.random_mask());
          traffic.push_report(p, 38, 2'b10, traffic.random_mask());
          traffic.push_report(p, 38, 2'b10, traffic.random_mask());
        end else if (p >= first && p < first + PIPES_PER_SLICE) begin
          traffic.push_report(p, 38, 2'b01, traffic.random_mask());
          traffic.push_report(p, 38, 2'b10, traffic.random_mask(), 12);
        end else begin
          traffic.push_report(p, 38, 2'b11, traffic.random_mask());
        end
      end
      wait_quiet();
      expect_flag(ERR_DOUBLE_BEGIN, 38, pipe);
      expect_flag(ERR_END_NO_BEGIN, 38, pipe);
      expect_flag(ERR_DOUBLE_END, 38, pipe);
      check_error_registers(8'hE0);
      clear_errors();
    end

    // begin and end in one report on every pipe, twice in a row
    traffic.push_begin(33);
    traffic.push_all_one(33);
    wait_quiet();
    traffic.push_begin(33, 1'b1);
    traffic.push_all_one(33);
    wait_quiet();
    expect_written(33, written_data[33], 2);
    expect_no_flags();
    check_registers();
  endtask

  // --------------------------------------------------------------------------
  // axi
  // --------------------------------------------------------------------------

  task automatic test_axi();
    bit [31:0] data;
    int        sent;

    // back-pressure on each channel and on both
    for (int phase = 0; phase < 4; phase++) begin
      case (phase)
        0: begin axi.aw_ready_percent = 20;  axi.w_ready_percent = 100; axi.b_delay_max = 0;  end
        1: begin axi.aw_ready_percent = 100; axi.w_ready_percent = 15;  axi.b_delay_max = 3;  end
        2: begin axi.aw_ready_percent = 40;  axi.w_ready_percent = 40;  axi.b_delay_max = 12; end
        3: begin axi.aw_ready_percent = 100; axi.w_ready_percent = 100; axi.b_delay_min = 5; axi.b_delay_max = 30; end
      endcase
      for (int i = 0; i < 6; i++) traffic.push_query(8 * phase + i, traffic.rand_range(1, 3), traffic.chance(30));
      wait_quiet();
    end
    axi.b_delay_min = 0;
    axi.b_delay_max = 0;
    expect_no_flags();
    check_registers();

    // error responses, each kind flagged with its slot
    axi.forced_resp[axi.b_count + 2] = 2'b10;
    axi.forced_resp[axi.b_count + 4] = 2'b11;
    for (int i = 0; i < 6; i++) traffic.push_query(40 + i, 2);
    wait_quiet();
    expect_flag(ERR_AXI_RESPONSE, 42);
    check_registers();
    clear_errors();
    axi.forced_resp[axi.b_count + 1] = 2'b11;
    for (int i = 0; i < 3; i++) traffic.push_query(50 + i, 1);
    wait_quiet();
    expect_flag(ERR_AXI_RESPONSE, 51);
    check_registers();
    clear_errors();

    // at most eight writes outstanding
    axi.b_hold = 1'b1;
    for (int i = 0; i < 12; i++) traffic.push_query(60 + i, 1);
    wait_pipes();
    wait_cycles(200);
    if (axi.outstanding != 8) fail($sformatf("%0d writes outstanding with responses held, expected 8", axi.outstanding));
    if (axi_awvalid && axi_awready) fail("AW handshake with eight writes outstanding");
    reg_read(REG_ACTIVITY, data);
    if (data[11:8] != 4'd8) fail($sformatf("ACTIVITY shows %0d writes outstanding, expected 8", data[11:8]));
    axi.b_hold = 1'b0;
    wait_quiet();
    check_registers();

    // CONFIG attributes on every write
    reg_write(REG_CONFIG, 32'h0000_93F5);
    wait_cycles(20);
    for (int i = 0; i < 4; i++) traffic.push_query(80 + i, 1, i % 2 == 1);
    wait_quiet();
    check_registers();
    reg_write(REG_CONFIG, 32'h0000_0030);
    wait_cycles(20);

    // A CONFIG write while a write waits for awready must not reach that
    // write, which keeps its AW fields until its handshake. The write after
    // it carries the new attributes.
    config_stable = 1'b0;
    axi.aw_ready_percent = 0;
    traffic.push_query(84, 1);
    for (int i = 0; i < 400 && axi_awvalid !== 1'b1; i++) @(posedge clk);
    if (axi_awvalid !== 1'b1) fail("no write waiting for awready");
    reg_write(REG_CONFIG, 32'h0000_5A6C);
    wait_cycles(20);
    if (axi_awvalid !== 1'b1) fail("the waiting write left without awready");
    axi.aw_ready_percent = 100;
    wait_quiet();
    config_stable = 1'b1;
    traffic.push_query(85, 1, 1'b1);
    wait_quiet();
    check_registers();
    reg_write(REG_CONFIG, 32'h0000_0030);
    wait_cycles(20);

    // R10: partials from all four slices every cycle while results are read
    // out. The second BEGIN of every slot follows at once and waits in the
    // command path for the readout, and its reports follow the write.
    axi.aw_ready_percent = 70;
    for (int t = 0; t < SLOTS; t++) traffic.push_begin(t, t % 5 == 0);
    for (int t = 0; t < SLOTS; t++) traffic.push_begin(t, t % 7 == 0);
    for (int t = 0; t < SLOTS; t++) begin
      traffic.slot_busy[t] = 1'b1;
      traffic.push_all_one(t);
    end
    sent = 0;
    while (sent < SLOTS) begin
      @(posedge clk);
      while (sent < SLOTS && !traffic.slot_busy[sent]) begin
        traffic.slot_busy[sent] = 1'b1;
        traffic.push_all_one(sent);
        sent++;
      end
    end
    wait_quiet(40000);
    for (int t = 0; t < SLOTS; t++) begin
      if (written_count[t] < 2) fail($sformatf("R10: slot %0d written %0d times", t, written_count[t]));
    end
    axi.aw_ready_percent = 100;
    expect_no_flags();
    check_registers();
  endtask

  // --------------------------------------------------------------------------
  // axi_ids
  // --------------------------------------------------------------------------

  function automatic bit [47:0] ids_address(int slot);
    return 48'h1_0000_0000 + 48'(slot) * 48'h1000;
  endfunction

  // one BEGIN_COUNT per slot, and one report with begin and end from every pipe
  function automatic void ids_queries(int slots[$]);
    foreach (slots[i]) begin
      traffic.push_command(OP_BEGIN_COUNT, slots[i], ids_address(slots[i]));
      traffic.push_all_one(slots[i]);
    end
  endfunction

  // both halves of every write in, each waiting for its response
  task automatic ids_wait_outstanding(int count, string what);
    int waited = 0;
    while (model.outstanding != count || axi.outstanding != count || axi.responses.size() != count) begin
      @(posedge clk);
      waited++;
      if (waited > 4000) begin
        fail($sformatf("%s: %0d writes outstanding after %0d cycles, expected %0d", what, axi.outstanding, waited, count));
        dump_state();
        return;
      end
    end
  endtask

  // slots and IDs of the run's writes, in AW order
  function automatic bit ids_sent_as(int slots[$], bit [3:0] ids[$]);
    if (aw_log.size() != slots.size()) return 1'b0;
    foreach (aw_log[i]) if (aw_log[i].slot != slots[i] || aw_log[i].id != ids[i]) return 1'b0;
    return 1'b1;
  endfunction

  // The responses named by order go out, each the oldest of its ID, while
  // b_hold keeps the others. The write at position error_at of the run
  // answers SLVERR, and ERR_SLOT_4 must then name error_slot.
  task automatic ids_release(bit [3:0] order[$], int error_at, int error_slot, string what);
    int taken  = axi.b_count;
    int waited = 0;

    if (error_at >= 0) axi.set_response(aw_log[error_at].index, 2'b10);
    axi.response_order = order;
    while (axi.b_count != taken + order.size()) begin
      @(posedge clk);
      waited++;
      if (waited > 4000) begin
        fail($sformatf("%s: %0d of %0d responses sent", what, axi.b_count - taken, order.size()));
        dump_state();
        axi.response_order.delete();
        axi.b_hold = 1'b0;
        return;
      end
    end

    // the error path settles before the registers are read
    wait_cycles(40);
    if (error_at >= 0) expect_flag(ERR_AXI_RESPONSE, error_slot);
    else expect_no_flags();
    check_error_registers(8'h10);
    if (error_at >= 0) clear_errors();
  endtask

  task automatic ids_check_results(int slots[$]);
    foreach (slots[i]) expect_written(slots[i], traffic.pushed_total(slots[i]), ids_written_before[slots[i]] + 1);
    check_registers();
  endtask

  task automatic test_axi_ids();
    int        first_slots[$]  = '{51, 120, 108};
    int        second_slots[$] = '{8, 27, 115};
    int        held_slots[$]   = '{44};
    int        late_slots[$]   = '{106, 40};
    int        waited;
    bit [31:0] data;

    // Each slot is used once here, whatever ran before.
    foreach (first_slots[i])  ids_written_before[first_slots[i]]  = written_count[first_slots[i]];
    foreach (second_slots[i]) ids_written_before[second_slots[i]] = written_count[second_slots[i]];
    foreach (held_slots[i])   ids_written_before[held_slots[i]]   = written_count[held_slots[i]];
    foreach (late_slots[i])   ids_written_before[late_slots[i]]   = written_count[late_slots[i]];
    foreach (ids_written_before[slot]) begin
      for (int s = 0; s < SLICES; s++) traffic.pushed_count[slot][s] = 0;
    end

    // Writes of awid 1 and awid 9 outstanding together
    reg_write(REG_CONFIG, 32'h0000_0031);
    aw_log.delete();
    aw_log_on  = 1'b1;
    axi.b_hold = 1'b1;
    ids_queries(first_slots);
    ids_wait_outstanding(3, "queries under awid 1");

    reg_write(REG_CONFIG, 32'h0000_0039);
    if (axi.outstanding != 3) fail($sformatf("CONFIG changed with %0d writes outstanding, expected 3", axi.outstanding));
    ids_queries(second_slots);
    ids_wait_outstanding(6, "queries under awid 9");

    // Responses of awid 9 pass older writes of awid 1, and the reverse.
    // Each error names the oldest outstanding write of its ID.
    if (!ids_sent_as('{51, 120, 108, 8, 27, 115}, '{1, 1, 1, 9, 9, 9})) begin
      fail($sformatf("writes of slots 51, 120, 108, 8, 27 and 115 not sent with awid 1, 1, 1, 9, 9 and 9 (%0d writes)", aw_log.size()));
      axi.b_hold = 1'b0;
    end else begin
      ids_release('{9}, 3, 8, "awid 9 ahead of three writes of awid 1");
      ids_release('{1}, 0, 51, "awid 1 after the first of awid 9");
      ids_release('{9}, 4, 27, "second write of awid 9 ahead of two of awid 1");
      ids_release('{1, 1, 9}, -1, 0, "remaining writes");
      axi.b_hold = 1'b0;
    end
    wait_quiet();
    ids_check_results('{51, 120, 108, 8, 27, 115});

    // CONFIG changed while ACTIVITY reads 0
    // The write of slot 44 is read out and held by awready low, so ACTIVITY
    // shows neither the slot nor the write. It must leave with awid 2, and
    // the writes read out after the change carry awid 10.
    reg_write(REG_CONFIG, 32'h0000_0032);
    aw_log.delete();
    axi.b_hold           = 1'b1;
    axi.aw_ready_percent = 0;
    ids_queries(held_slots);
    waited = 0;
    while (axi_awvalid !== 1'b1 && waited < 4000) begin
      @(posedge clk);
      waited++;
    end
    if (axi_awvalid !== 1'b1) fail("no write of slot 44 waiting for awready");
    if ({axi_awqos, 1'b0, axi_awprot, axi_awcache, axi_awid} !== 16'h0032)
      fail($sformatf("write of slot 44 waits with id %h cache %h prot %h qos %h, CONFIG 0032",
                     axi_awid, axi_awcache, axi_awprot, axi_awqos));
    reg_read(REG_ACTIVITY, data);
    if (data !== 32'h0) fail($sformatf("ACTIVITY reads %h with the write of slot 44 waiting for awready, expected 0", data));
    if (model.reg_read(REG_ACTIVITY) != 32'h0)
      fail($sformatf("reference model: ACTIVITY %h with the write of slot 44 read out", model.reg_read(REG_ACTIVITY)));

    reg_write(REG_CONFIG, 32'h0000_003A);
    if (axi_awvalid !== 1'b1 || aw_log.size() != 0) fail("the write of slot 44 left without awready");
    axi.aw_ready_percent = 100;
    ids_wait_outstanding(1, "slot 44 under awid 2");
    ids_queries(late_slots);
    ids_wait_outstanding(3, "queries under awid 10");

    if (!ids_sent_as('{44, 106, 40}, '{2, 10, 10})) begin
      fail($sformatf("writes of slots 44, 106 and 40 not sent with awid 2, 10 and 10 (%0d writes)", aw_log.size()));
      axi.b_hold = 1'b0;
    end else begin
      ids_release('{10}, 1, 106, "awid 10 ahead of the write of awid 2");
      ids_release('{2, 10}, 2, 40, "remaining writes");
      axi.b_hold = 1'b0;
    end
    wait_quiet();
    ids_check_results('{44, 106, 40});

    aw_log_on = 1'b0;
    reg_write(REG_CONFIG, 32'h0000_0030);
    expect_no_flags();
    check_registers();
  endtask

  // --------------------------------------------------------------------------
  // directed
  // --------------------------------------------------------------------------

  task automatic test_directed();
    longint    expected;
    int        kept;
    int        cleared;
    int        started;
    bit        write_done;
    bit [31:0] status;
    bit [31:0] record;

    // R2: pipes above the lane count begin and end first, the pipes that
    // share their lanes begin afterwards
    traffic.push_begin(9);
    for (int s = 0; s < SLICES; s++) begin
      for (int l = 0; l < PIPES_PER_SLICE; l++) if (l >= lanes || l >= 4) traffic.push_use(s * PIPES_PER_SLICE + l, 9, 4);
    end
    wait_pipes();
    wait_cycles(20);
    for (int s = 0; s < SLICES; s++) begin
      for (int l = 0; l < PIPES_PER_SLICE; l++) if (!(l >= lanes || l >= 4)) traffic.push_use(s * PIPES_PER_SLICE + l, 9, 3, 2);
    end
    wait_quiet();
    expected = 0;
    for (int s = 0; s < SLICES; s++) expected += traffic.pushed_count[9][s];
    expect_written(9, 64'(expected), 1);

    // R3: two slots fill their rows in one cycle on different lanes of a
    // slice, then three at once while the close engine is busy
    for (int t = 0; t < 5; t++) traffic.push_begin(11 + t);
    for (int p = 0; p < PIPES; p++) begin
      for (int t = 0; t < 5; t++) traffic.push_use(p, 11 + t, 2, 0, 1'b1, p / PIPES_PER_SLICE != 1);
    end
    for (int l = 0; l < PIPES_PER_SLICE; l++) begin
      if (l != 2) traffic.push_report(8 + l, 11, 2'b10, traffic.random_mask());
      if (l != 6) traffic.push_report(8 + l, 12, 2'b10, traffic.random_mask());
      if (l != 3) traffic.push_report(8 + l, 13, 2'b10, traffic.random_mask());
      if (l != 5) traffic.push_report(8 + l, 14, 2'b10, traffic.random_mask());
      if (l != 7) traffic.push_report(8 + l, 15, 2'b10, traffic.random_mask());
    end
    wait_pipes();
    wait_cycles(30);
    traffic.push_report(8 + 2, 11, 2'b10, traffic.random_mask());
    traffic.push_report(8 + 6, 12, 2'b10, traffic.random_mask());
    wait_pipes();
    wait_cycles(3);
    traffic.push_report(8 + 3, 13, 2'b10, traffic.random_mask());
    traffic.push_report(8 + 5, 14, 2'b10, traffic.random_mask());
    traffic.push_report(8 + 7, 15, 2'b10, traffic.random_mask());
    wait_quiet();
    for (int t = 11; t <= 15; t++) begin
      expected = 0;
      for (int s = 0; s < SLICES; s++) expected += traffic.pushed_count[t][s];
      expect_written(t, 64'(expected), 1);
    end
    expect_no_flags();
    check_registers();

    // reserved ops are dropped and flagged with their slot
    traffic.push_command(2'd2, 77, traffic.next_address());
    traffic.push_command(2'd3, 78, traffic.next_address());
    wait_quiet();
    expect_flag(ERR_RESERVED_OP, 77);
    check_registers();
    clear_errors();

    // S6: unaligned result address
    traffic.push_command(OP_BEGIN_COUNT, 79, 48'h0000_0000_1004);
    traffic.push_all_use(79, 2);
    wait_quiet();
    expect_flag(ERR_UNALIGNED, 79);
    check_registers();
    clear_errors();

    // predicate results, zero and non-zero
    traffic.push_begin(80, 1'b1);
    for (int p = 0; p < PIPES; p++) traffic.push_report(p, 80, 2'b11, 64'h0);
    traffic.push_begin(81, 1'b1);
    for (int p = 0; p < PIPES; p++) traffic.push_report(p, 81, 2'b11, (p == 31) ? 64'h1 : 64'h0);
    traffic.push_begin(82);
    for (int p = 0; p < PIPES; p++) traffic.push_report(p, 82, 2'b11, '1);
    wait_quiet();
    expect_written(80, 64'd0, 1);
    expect_written(81, 64'd1, 1);
    expect_written(82, 64'd2048, 1);

    // BEGINs arrive while results are read out, so the address table sees
    // a readout and a command in the same cycles
    for (int t = 0; t < 24; t++) begin
      traffic.push_begin(90 + t, 1'b0, t % 3);
      traffic.push_all_one(90 + t);
    end
    wait_quiet();
    for (int t = 0; t < 24; t++) if (written_count[90 + t] != 1) fail($sformatf("slot %0d: %0d results", 90 + t, written_count[90 + t]));
    expect_no_flags();
    check_registers();

    // unmapped offsets read 0, writes to them or to read-only registers are
    // ignored, and the writable registers keep only their fields
    reg_write(REG_ID, 32'hFFFF_FFFF);
    reg_write(REG_IRQ_ENABLE, 32'hFFFF_FFFF);
    reg_write(REG_RESULTS, 32'h1234_5678);
    reg_write(REG_CONFIG, 32'hFFFF_FFFF);
    reg_expect(REG_CONFIG, 32'h0000_F7FF, '1, "CONFIG after writing all ones");
    reg_expect(REG_IRQ_ENABLE, 32'h0000_00FF, '1, "IRQ_ENABLE after writing all ones");
    reg_write(REG_CONFIG, 32'h0000_0030);
    reg_expect(12'h002, 32'h0, '1, "offset 002");
    reg_expect(12'h016, 32'h0, '1, "offset 016");
    reg_expect(12'h03C, 32'h0, '1, "offset 03C");
    reg_expect(12'h060, 32'h0, '1, "offset 060");
    reg_expect(12'hFFC, 32'h0, '1, "offset FFC");
    check_registers();

    // W1C clear of kind 0 against a new reserved op, the op swept over the
    // cycles of the write. The crossing moves by a cycle with the pclk phase,
    // so only the outcomes are checked. An op that lands before the clear is
    // cleared with the old one and leaves slot 100 recorded, and one that
    // lands with the clear or after it leaves the flag set with slot 101.
    // The model takes the op and the clear in the wrong order here, so the
    // interrupt is disabled through the sweep.
    reg_write(REG_IRQ_ENABLE, 32'h0);
    kept    = 0;
    cleared = 0;
    for (int offset = 0; offset < 60; offset++) begin
      traffic.push_command(2'd2, 100, traffic.next_address());
      wait_quiet();
      started    = apb.started;
      write_done = 1'b0;
      fork
        begin
          reg_write(REG_ERR_STATUS, 32'h1);
          write_done = 1'b1;
        end
      join_none
      wait (apb.started != started);
      wait_cycles(offset);
      traffic.push_command(2'd2, 101, traffic.next_address());
      wait (write_done);
      wait_quiet();
      reg_read(REG_ERR_STATUS, status);
      reg_read(REG_ERR_SLOT, record);
      if (status[0]) begin
        kept++;
        if (record !== 32'h8000_0065)
          fail($sformatf("ERR_SLOT_0 reads %h after a clear met the op of slot 101 at offset %0d", record, offset));
      end else begin
        cleared++;
        if (record !== 32'h0000_0064)
          fail($sformatf("ERR_SLOT_0 reads %h with its flag cleared at offset %0d, expected slot 100 kept", record, offset));
      end
      clear_errors();
    end
    note($sformatf("W1C against a new error: %0d offsets cleared, %0d kept the flag", cleared, kept));
    if (kept == 0 || cleared == 0) fail("the W1C sweep did not span the clear");
    reg_write(REG_IRQ_ENABLE, 32'hFF);
    check_registers();

    run_case_list("tests/cases/directed.lst");
    check_registers();
  endtask

  // --------------------------------------------------------------------------
  // irq
  // --------------------------------------------------------------------------

  longint irq_arrival_base = 0;

  // A pin edge from a change of the condition that the ports place after
  // earliest and no later than latest.
  function automatic void irq_expect_edge(string what, realtime at, realtime earliest, realtime latest);
    realtime low  = earliest + irq_latency_min() - 0.01 * 1ns;
    realtime high = latest + irq_latency_max() + 0.01 * 1ns;
    if (at < low || at > high)
      fail($sformatf("%s: apb_irq changed at %0.3f ns, expected from %0.3f to %0.3f ns", what, at / 1ns, low / 1ns, high / 1ns));
  endfunction

  task automatic irq_wait(bit value, int limit, string what);
    for (int i = 0; i < limit && apb_irq !== value; i++) @(posedge clk);
    if (apb_irq !== value) fail($sformatf("%s: apb_irq still %b after %0d cycles", what, apb_irq, limit));
  endtask

  // A register write and the pin edge it must give: 1 a rise, 0 a fall,
  // -1 none
  task automatic irq_write_expect(bit [11:0] addr, bit [31:0] data, int edge_value, string what);
    int      rises = irq_rises;
    int      falls = irq_falls;
    realtime setup;
    realtime done;

    reg_write(addr, data);
    setup = access_setup_at;
    done  = access_end_at;
    if (edge_value < 0) begin
      wait_cycles(40);
      if (irq_rises != rises || irq_falls != falls) fail($sformatf("%s: apb_irq changed", what));
      return;
    end
    irq_wait(1'(edge_value), 200, what);
    if (irq_rises - rises != edge_value || irq_falls - falls != 1 - edge_value)
      fail($sformatf("%s: apb_irq rose %0d and fell %0d times", what, irq_rises - rises, irq_falls - falls));
    else
      irq_expect_edge(what, edge_value ? irq_rise_at : irq_fall_at, setup, done);
  endtask

  // Reads ERR_STATUS until flag kind is set. The flag was set after the
  // setup of the last read that found it clear and no later than the end of
  // the first that found it set.
  task automatic irq_poll_flag(int kind, inout realtime after, output realtime flagged_by);
    bit [31:0] status;
    flagged_by = 0;
    for (int i = 0; i < 100; i++) begin
      reg_read(REG_ERR_STATUS, status);
      if (status[kind]) begin
        flagged_by = access_end_at;
        return;
      end
      if (access_setup_at > after) after = access_setup_at;
    end
    fail($sformatf("error kind %0d not flagged after 100 reads of ERR_STATUS", kind));
  endtask

  // the handshake of a cause: 0 a command, 1 an error response, else the
  // tagged report of the pipe
  task automatic irq_wait_cause(int source, int pipe, output realtime stamp);
    for (int i = 0; i < 2000; i++) begin
      stamp = (source == 0) ? command_time : (source == 1) ? error_response_time : tag_time[pipe];
      if (stamp != 0) return;
      @(posedge clk);
    end
    fail($sformatf("cause %0d of pipe %0d never taken", source, pipe));
  endtask

  // Causes one error of the kind in slot (and slot + 1 for the merge kinds)
  // and gives the time its cause crossed a port. irq_finish ends the traffic.
  task automatic irq_cause(int kind, int slot, int variant, output realtime cause);
    int pipe;
    int first;

    cause = $realtime;
    case (kind)
      ERR_RESERVED_OP, ERR_UNALIGNED: begin
        command_time = 0;
        if (kind == ERR_RESERVED_OP) traffic.push_command(2'd2, slot, traffic.next_address());
        else traffic.push_command(OP_BEGIN_COUNT, slot, traffic.next_address() | 48'h4);
        irq_wait_cause(0, 0, cause);
        if (kind == ERR_UNALIGNED) traffic.push_all_use(slot, 1);
      end

      // a use of slot + 1 waits behind slot in begin order, and its next
      // uses close early
      ERR_EARLY_PARTIAL, ERR_FAILED_SLOT: begin
        traffic.push_begin(slot);
        traffic.push_begin(slot + 1);
        traffic.push_all_open(slot, 1);
        traffic.push_all_use(slot + 1, 2);
        wait_pipes();
        wait_cycles(60);
        cause = $realtime;
        for (int p = 0; p < PIPES; p++) begin
          traffic.push_use(p, slot + 1, 2);
          if (kind == ERR_FAILED_SLOT) traffic.push_use(p, slot + 1, 2);
        end
      end

      ERR_AXI_RESPONSE: begin
        axi.forced_resp[axi.b_count] = 2'b10;
        error_response_time = 0;
        traffic.push_query(slot, 1);
        irq_wait_cause(1, 0, cause);
      end

      // marker errors on one pipe, a slice further for each variant
      default: begin
        pipe  = ((kind == ERR_DOUBLE_BEGIN) ? 9 : (kind == ERR_END_NO_BEGIN) ? 17 : 26) + 8 * variant;
        pipe  = pipe % PIPES;
        first = (pipe / PIPES_PER_SLICE) * PIPES_PER_SLICE;
        tag_time[pipe] = 0;
        traffic.push_begin(slot);
        for (int p = 0; p < PIPES; p++) begin
          if (p == pipe) begin
            case (kind)
              ERR_DOUBLE_BEGIN: begin
                traffic.push_report(p, slot, 2'b01, traffic.random_mask());
                traffic.push_report(p, slot, 2'b01, traffic.random_mask(), 0, 1);
                traffic.push_report(p, slot, 2'b10, traffic.random_mask());
              end
              ERR_END_NO_BEGIN: begin
                traffic.push_report(p, slot, 2'b00, traffic.random_mask());
                traffic.push_report(p, slot, 2'b10, traffic.random_mask(), 0, 1);
              end
              default: begin
                traffic.push_report(p, slot, 2'b01, traffic.random_mask());
                traffic.push_report(p, slot, 2'b10, traffic.random_mask());
                traffic.push_report(p, slot, 2'b10, traffic.random_mask(), 0, 1);
              end
            endcase
          end else if (kind == ERR_DOUBLE_END && p >= first && p < first + PIPES_PER_SLICE) begin
            traffic.push_use(p, slot, 2, 0, 1'b1, 1'b0);
          end else begin
            traffic.push_use(p, slot, 2);
          end
        end
        irq_wait_cause(2, pipe, cause);
      end
    endcase
  endtask

  task automatic irq_finish(int kind, int slot, int variant);
    int pipe;
    int first;
    case (kind)
      ERR_EARLY_PARTIAL: begin
        traffic.push_all_end(slot);
        wait_quiet();
        traffic.push_begin(slot + 1);
      end
      ERR_FAILED_SLOT: traffic.push_all_end(slot);
      ERR_DOUBLE_END: begin
        pipe  = (26 + 8 * variant) % PIPES;
        first = (pipe / PIPES_PER_SLICE) * PIPES_PER_SLICE;
        for (int p = first; p < first + PIPES_PER_SLICE; p++)
          if (p != pipe) traffic.push_report(p, slot, 2'b10, traffic.random_mask());
      end
      default: ;
    endcase
    wait_quiet();
    if (kind == ERR_AXI_RESPONSE) axi.forced_resp.delete();
  endtask

  // One kind enabled alone, flagged, cleared by W1C; then flagged with
  // every other kind enabled, enabled when flagged, and disabled.
  task automatic irq_one_kind(int kind);
    int       slot = 64 + 8 * kind;
    bit [7:0] raised;
    realtime  cause;
    realtime  after;
    realtime  flagged_by;
    int       rises;
    string    what;

    what = $sformatf("kind %0d enabled alone", kind);
    irq_write_expect(REG_IRQ_ENABLE, 32'h1 << kind, -1, what);
    rises = irq_rises;
    irq_cause(kind, slot, 0, cause);
    after = cause + clk_period_seen;
    irq_poll_flag(kind, after, flagged_by);
    irq_wait(1'b1, 400, what);
    if (irq_rises != rises + 1) fail($sformatf("%s: apb_irq rose %0d times", what, irq_rises - rises));
    else irq_expect_edge(what, irq_rise_at, after, flagged_by);
    irq_finish(kind, slot, 0);
    raised = model.err_flags;
    if (!raised[kind]) fail($sformatf("reference model: kind %0d not flagged", kind));
    check_registers();

    irq_write_expect(REG_ERR_STATUS, 32'h1 << kind, 0, $sformatf("W1C of kind %0d", kind));
    clear_errors();
    check_registers();

    // the kinds that the cause raises disabled, every other one enabled
    what = $sformatf("kind %0d disabled, IRQ_ENABLE %h", kind, ~raised);
    irq_write_expect(REG_IRQ_ENABLE, 32'(~raised), -1, what);
    rises = irq_rises;
    irq_cause(kind, slot + 4, 1, cause);
    after = cause;
    irq_poll_flag(kind, after, flagged_by);
    irq_finish(kind, slot + 4, 1);
    if ((model.err_flags & ~raised) != 8'h00)
      fail($sformatf("reference model: flags %b after a second error of kind %0d", model.err_flags, kind));
    check_registers();
    if (irq_rises != rises) fail($sformatf("%s: apb_irq rose", what));

    irq_write_expect(REG_IRQ_ENABLE, 32'h1 << kind, 1, $sformatf("kind %0d enabled while flagged", kind));
    irq_write_expect(REG_IRQ_ENABLE, 32'h0, 0, $sformatf("IRQ_ENABLE cleared with kind %0d flagged", kind));
    clear_errors();
    check_registers();
  endtask

  // presetn alone, the condition at value from well before the release
  task automatic irq_apb_reset(real length_ns, real phase_ns, bit value, int raise_slot);
    @(posedge pclk);
    #(phase_ns * 1ns);
    presetn = 1'b0;
    fork
      begin
        #(length_ns * 1ns);
        presetn = 1'b1;
      end
    join_none
    if (raise_slot >= 0) begin
      repeat (2) @(posedge pclk);
      traffic.push_command(2'd2, raise_slot, traffic.next_address());
    end
    do @(negedge pclk); while (!(presetn && irq_high_edges >= 4));
    if (apb_irq !== 1'b0) fail($sformatf("apb_irq %b 4 pclk edges after presetn release", apb_irq));
    @(negedge pclk);
    if (apb_irq !== value) fail($sformatf("apb_irq %b 5 pclk edges after presetn release, condition %b", apb_irq, value));
    wait_cycles(20);
    check_registers();
  endtask

  // pclk at exactly seven clk cycles, its rising edges a quarter clk cycle
  // after those of clk, so that an APB access lands in the same clk cycle
  // each time it starts at the same pclk edge
  task automatic irq_lock_clocks();
    realtime period = clk_period_seen;
    realtime offset;

    pclk_period_ns = 7.0 * period / 1ns;
    repeat (3) @(posedge pclk);
    #(0.01 * 1ns);
    offset = $realtime - 0.01 * 1ns - clk_rise_at;
    if (offset < 0) offset += period;
    pclk_shift_ns = (period / 4.0 - offset) / 1ns;
    if (pclk_shift_ns < 0.0) pclk_shift_ns += period / 1ns;
    repeat (3) @(posedge pclk);
    #(0.01 * 1ns);
    offset = $realtime - 0.01 * 1ns - clk_rise_at;
    if (offset < 0) offset += period;
    if (offset < period / 4.0 - 0.002 * 1ns || offset > period / 4.0 + 0.002 * 1ns)
      fail($sformatf("pclk edge %0.4f ns after clk, not locked", offset / 1ns));
    note($sformatf("pclk locked at %0.4f ns, %0.4f ns after clk", pclk_period_ns, offset / 1ns));
  endtask

  // A write that starts at a falling pclk edge, and a reserved op that
  // reaches the command port offset clk edges later. Gives the cycles from
  // the start to the op's handshake.
  task automatic irq_meet(bit [11:0] addr, bit [31:0] data, int offset, int slot, output longint arrival);
    int     started;
    bit     done;
    longint reference;

    @(negedge pclk);
    started   = apb.started;
    done      = 1'b0;
    reference = cycle;
    fork
      begin
        reg_write(addr, data);
        done = 1'b1;
      end
    join_none
    wait (apb.started != started);
    repeat (offset + 1) @(negedge clk);
    command_cycle = -1;
    traffic.push_command(2'd2, slot, traffic.next_address());
    wait (done);
    for (int i = 0; i < 200 && command_cycle < 0; i++) @(posedge clk);
    arrival = command_cycle - reference;
  endtask

  // W1C of kind 0 against a new reserved op, swept over the clk cycles of
  // the write. An op that arrives before the clear is cleared with the old
  // flag, one that arrives with it or later keeps the flag and ERR_SLOT_0
  // takes its slot. Because the op moves by one clk cycle per offset and
  // the write lands in the same cycle each time, the first offset that
  // keeps the flag is the meeting in one cycle.
  task automatic irq_clear_meeting(output int same);
    int        sweep = 32;
    bit        kept    [64];
    bit        dropped [64];
    longint    arrival [64];
    bit [31:0] status;
    bit [31:0] record;
    int        falls;
    int        meetings = 0;
    int        short_drops = 0;

    same = -1;
    irq_write_expect(REG_IRQ_ENABLE, 32'h1, -1, "kind 0 enabled for the W1C meeting");
    for (int offset = 0; offset < sweep; offset++) begin
      traffic.push_command(2'd2, 100, traffic.next_address());
      wait_quiet();
      irq_wait(1'b1, 100, "kind 0 flagged ahead of the W1C meeting");

      // the model cannot time this meeting, so it takes the outcome below
      irq_free = 1'b1;
      falls    = irq_falls;
      irq_meet(REG_ERR_STATUS, 32'h1, offset, 101, arrival[offset]);
      wait_quiet();
      reg_read(REG_ERR_STATUS, status);
      reg_read(REG_ERR_SLOT, record);
      kept[offset]    = status[0];
      dropped[offset] = irq_falls != falls;
      if (status !== 32'h0 && status !== 32'h1) fail($sformatf("ERR_STATUS %h after the W1C meeting at offset %0d", status, offset));
      if (kept[offset] && record !== 32'h8000_0065)
        fail($sformatf("ERR_SLOT_0 reads %h after a clear met the op of slot 101 at offset %0d", record, offset));
      if (!kept[offset] && record !== 32'h0000_0064)
        fail($sformatf("ERR_SLOT_0 reads %h with its flag cleared at offset %0d, expected slot 100 kept", record, offset));
      model.err_flags[ERR_RESERVED_OP] = kept[offset];
      model.err_slot[ERR_RESERVED_OP]  = kept[offset] ? 7'd101 : 7'd100;
      irq_sample();
      irq_free = 1'b0;
      irq_sample();
      if (apb_irq !== kept[offset]) fail($sformatf("apb_irq %b after the W1C meeting at offset %0d, flag %b", apb_irq, offset, kept[offset]));
      clear_errors();
      irq_wait(1'b0, 100, "W1C after the meeting");
    end

    // outcomes: cleared, then kept from the meeting on
    for (int offset = 0; offset < sweep; offset++) begin
      if (kept[offset] && same < 0) same = offset;
      if (!kept[offset] && same >= 0) fail($sformatf("W1C meeting: flag cleared at offset %0d after kept at %0d", offset, same));
      if (arrival[offset] - offset != arrival[0]) fail($sformatf("W1C meeting: op taken %0d cycles after the start at offset %0d", arrival[offset], offset));
    end
    irq_arrival_base = arrival[0];
    if (same <= 0 || same > sweep - 8) begin
      fail($sformatf("W1C meeting: first kept flag at offset %0d, the sweep does not span the clear", same));
      same = -1;
      return;
    end

    // The condition is 0 from the clear to the op, which is offset - same
    // clk cycles. It must not drop in the meeting and must drop once it
    // lasts a pclk cycle, which is seven clk cycles here.
    meetings = 1;
    if (dropped[same]) fail("apb_irq fell when a W1C met a new error of the enabled kind in the same clk cycle");
    for (int offset = same + 1; offset < sweep; offset++) begin
      if (offset - same >= 7 && !dropped[offset])
        fail($sformatf("apb_irq stayed high through %0d clk cycles with the flag cleared", offset - same));
      if (offset - same < 7 && dropped[offset]) short_drops++;
    end
    note($sformatf("W1C meeting: op taken %0d cycles after the start, flag kept from offset %0d, same-cycle meetings %0d, drops of 1 to 6 cycles seen %0d",
                   arrival[0], same, meetings, short_drops));
    $display("FIGURE irq_clear_meetings %0d", meetings);
  endtask

  // kind 0 registers and the pin, in short
  task automatic irq_check_state();
    check_error_registers(8'h01);
    reg_expect(REG_IRQ_ENABLE, model.reg_read(REG_IRQ_ENABLE), '1, "IRQ_ENABLE");
    if (apb_irq !== model.irq_condition())
      fail($sformatf("apb_irq %b with ERR_STATUS %h and IRQ_ENABLE %h", apb_irq, model.err_flags, model.irq_enable));
  endtask

  // IRQ_ENABLE writes against a new error of kind 0 at the offsets around
  // the meeting found by the W1C. No port shows the clk cycle in which an
  // IRQ_ENABLE write lands, so it is taken to be that of the W1C, which
  // crosses the bridge alike.
  task automatic irq_enable_meeting(int same);
    longint arrival;
    int     rises;
    int     falls;
    bit     rose;
    int     last_rise = -1000;
    int     meetings  = 0;
    string  what;

    // enabling: the pin rises once whatever the order
    irq_write_expect(REG_IRQ_ENABLE, 32'h0, -1, "kind 0 disabled for the enable meeting");
    for (int offset = same - 3; offset <= same + 3; offset++) begin
      what  = $sformatf("IRQ_ENABLE write enabling kind 0 at offset %0d", offset);
      rises = irq_rises;
      falls = irq_falls;
      irq_meet(REG_IRQ_ENABLE, 32'h1, offset, 102, arrival);
      if (arrival - offset != irq_arrival_base) fail($sformatf("%s: op taken %0d cycles after the start", what, arrival));
      if (offset == same) begin
        meetings++;
        irq_wait(1'b1, 100, what);
        irq_expect_edge(what, irq_rise_at, access_setup_at, access_end_at);
      end
      wait_quiet();
      if (irq_rises != rises + 1 || irq_falls != falls)
        fail($sformatf("%s: apb_irq rose %0d and fell %0d times", what, irq_rises - rises, irq_falls - falls));
      irq_check_state();
      irq_write_expect(REG_IRQ_ENABLE, 32'h0, 0, what);
      clear_errors();
    end

    // disabling: no rise from the meeting on, a rise when the flag came
    // seven or more clk cycles ahead
    if (same < 7) fail($sformatf("IRQ_ENABLE meeting at offset %0d, too early to place an op seven cycles ahead", same));
    irq_write_expect(REG_IRQ_ENABLE, 32'h1, -1, "kind 0 enabled for the disable meeting");
    for (int offset = (same > 9) ? same - 9 : 0; offset <= same + 3; offset++) begin
      what  = $sformatf("IRQ_ENABLE write disabling kind 0 at offset %0d", offset);
      rises = irq_rises;
      irq_meet(REG_IRQ_ENABLE, 32'h0, offset, 103, arrival);
      if (arrival - offset != irq_arrival_base) fail($sformatf("%s: op taken %0d cycles after the start", what, arrival));
      wait_quiet();
      rose = irq_rises != rises;
      if (offset == same) meetings++;
      if (offset >= same && rose) fail($sformatf("%s: apb_irq rose", what));
      if (offset <= same - 7 && !rose) fail($sformatf("%s: a condition of %0d clk cycles did not reach apb_irq", what, same - offset));
      if (rose) last_rise = offset;
      irq_check_state();
      clear_errors();
      irq_write_expect(REG_IRQ_ENABLE, 32'h1, -1, what);
    end
    if (last_rise < same - 7 || last_rise > same - 1)
      fail($sformatf("IRQ_ENABLE meeting: last rise at offset %0d, the W1C meeting at %0d", last_rise, same));
    note($sformatf("IRQ_ENABLE meeting at offset %0d, last rise of the disable sweep at offset %0d", same, last_rise));
    $display("FIGURE irq_enable_meetings %0d", meetings);
    irq_write_expect(REG_IRQ_ENABLE, 32'h0, -1, "IRQ_ENABLE cleared after the meetings");
  endtask

  // rst_n alone, with kind 0 enabled and set. With pclk locked to clk, each
  // round moves the reset by one clk cycle against the pclk edges. The
  // Interface specification, section 8, asks for the fall within the latency
  // of section 7.4 after the register file reset. The lower bound is taken as
  // the two pclk cycles of the synchronizer alone, without the clk cycle, and
  // the range seen is printed.
  realtime irq_reset_fastest = 1.0e9;
  realtime irq_reset_slowest = 0;

  task automatic irq_core_reset(int round);
    realtime fall;
    realtime edge4;
    realtime latency;
    int      rises;
    string   what;

    what = $sformatf("rst_n round %0d", round);
    irq_write_expect(REG_IRQ_ENABLE, 32'h1, -1, what);
    traffic.push_command(2'd2, 20 + round, traffic.next_address());
    wait_quiet();
    irq_wait(1'b1, 100, what);

    @(negedge pclk);
    repeat (round + 1) @(posedge clk);
    #(0.3 * period_ns * 1ns);
    rst_n = 1'b0;
    fall  = $realtime;
    repeat (4) @(posedge clk);
    edge4 = $realtime;
    #(core_reset_ns * 1ns - (edge4 - fall));
    rst_n = 1'b1;
    irq_wait(1'b0, 100, what);
    latency = irq_fall_at - edge4;
    if (latency < irq_reset_fastest) irq_reset_fastest = latency;
    if (latency > irq_reset_slowest) irq_reset_slowest = latency;
    if (latency < 2.0 * pclk_period_seen() - 0.01 * 1ns || latency > irq_latency_max() + 0.01 * 1ns)
      fail($sformatf("%s: apb_irq fell %0.3f ns after the register file reset, expected from %0.3f to %0.3f ns",
                     what, latency / 1ns, 2.0 * pclk_period_seen() / 1ns, irq_latency_max() / 1ns));

    read_after_core_reset(REG_IRQ_ENABLE, 32'h0, "IRQ_ENABLE");
    wait_cycles(20);

    // an error after release with every kind disabled
    rises = irq_rises;
    traffic.push_command(2'd2, 24 + round, traffic.next_address());
    wait_quiet();
    if (irq_rises != rises) fail($sformatf("%s: apb_irq rose with IRQ_ENABLE at its reset value", what));
    check_registers();
    clear_errors();
  endtask

  task automatic test_irq();
    int same;
    int rises;

    // the pin may pass random values before presetn acts
    rises = irq_rises;

    // IRQ_ENABLE: reset value, bits [7:0] kept, the rest read 0
    reg_expect(REG_IRQ_ENABLE, 32'h0, '1, "IRQ_ENABLE at reset");
    for (int i = 0; i < 36; i++) begin
      bit [31:0] value;
      case (i)
        32:      value = 32'hFFFF_FFFF;
        33:      value = 32'hA5A5_A55A;
        34:      value = 32'hFFFF_FF00;
        35:      value = 32'h0000_0000;
        default: value = 32'h1 << i;
      endcase
      reg_write(REG_IRQ_ENABLE, value);
      if (model.reg_read(REG_IRQ_ENABLE) != (value & 32'hFF))
        fail($sformatf("reference model: IRQ_ENABLE %h after writing %h", model.reg_read(REG_IRQ_ENABLE), value));
      reg_expect(REG_IRQ_ENABLE, model.reg_read(REG_IRQ_ENABLE), '1, $sformatf("IRQ_ENABLE after writing %h", value));
    end
    if (irq_rises != rises) fail("apb_irq rose with no error flagged");
    check_registers();

    for (int kind = 0; kind < ERR_KINDS; kind++) irq_one_kind(kind);

    // presetn alone: the pin drops and shows the kept condition again, also
    // when the condition rises during the reset
    irq_write_expect(REG_IRQ_ENABLE, 32'h1, -1, "kind 0 enabled for presetn");
    traffic.push_command(2'd2, 30, traffic.next_address());
    wait_quiet();
    irq_wait(1'b1, 100, "kind 0 flagged ahead of presetn");
    irq_apb_reset(apb_reset_ns, 1.3, 1'b1, -1);
    irq_apb_reset(apb_reset_ns + 7.0, 3.9, 1'b1, -1);
    clear_errors();
    irq_wait(1'b0, 100, "W1C after presetn");
    irq_apb_reset(apb_reset_ns, 2.2, 1'b0, -1);
    irq_apb_reset(12.0 * pclk_period_ns, 0.6, 1'b1, 31);
    clear_errors();
    irq_write_expect(REG_IRQ_ENABLE, 32'h0, -1, "IRQ_ENABLE cleared after presetn");

    // meetings of the Interface specification, section 9, and rst_n alone,
    // with pclk locked to clk
    irq_lock_clocks();
    irq_clear_meeting(same);
    if (same >= 0) irq_enable_meeting(same);
    for (int round = 0; round < 7; round++) irq_core_reset(round);
    note($sformatf("rst_n: apb_irq fell %0.3f to %0.3f ns after the register file reset, section 7.4 gives %0.3f to %0.3f ns here",
                   irq_reset_fastest / 1ns, irq_reset_slowest / 1ns, irq_latency_min() / 1ns, irq_latency_max() / 1ns));
    $display("FIGURE irq_reset_fall_ns %0.3f", irq_reset_fastest / 1ns);
    pclk_period_ns = 5.0;
    repeat (3) @(posedge pclk);
    check_registers();

    // both resets

    irq_write_expect(REG_IRQ_ENABLE, 32'h1, -1, "kind 0 enabled for both resets");
    traffic.push_command(2'd2, 40, traffic.next_address());
    wait_quiet();
    irq_wait(1'b1, 100, "kind 0 flagged ahead of both resets");
    rises = irq_rises;
    pulse_both_resets(core_reset_ns, 0.45);
    irq_wait(1'b0, 20, "both resets");
    read_after_core_reset(REG_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after both resets");
    wait_cycles(200);
    if (irq_rises != rises) fail("apb_irq rose after both resets");
    check_registers();
    expect_no_flags();
  endtask

  // --------------------------------------------------------------------------
  // sequence files
  // --------------------------------------------------------------------------

  // splits a line at blanks, up to a '#'
  function automatic void split_words(string line, ref string words[$]);
    int  first;
    byte c;
    bit  blank;
    words.delete();
    first = -1;
    for (int i = 0; i <= line.len(); i++) begin
      c     = (i < line.len()) ? line.getc(i) : 8'h20;
      blank = (c == 8'h20 || c == 8'h09 || c == 8'h0A || c == 8'h0D || c == 8'h23);
      if (!blank && first < 0) first = i;
      if (blank && first >= 0) begin
        words.push_back(line.substr(first, i - 1));
        first = -1;
      end
      if (c == 8'h23) break;
    end
  endfunction

  // 64-bit hexadecimal, since atohex stops at 32 bits
  function automatic bit [63:0] parse_hex(string text);
    bit [63:0] value = '0;
    byte       c;
    for (int i = 0; i < text.len(); i++) begin
      c = text.getc(i);
      if (c >= "0" && c <= "9") value = {value[59:0], 4'(c - "0")};
      else if (c >= "a" && c <= "f") value = {value[59:0], 4'(c - "a" + 10)};
      else if (c >= "A" && c <= "F") value = {value[59:0], 4'(c - "A" + 10)};
    end
    return value;
  endfunction

  // Sequence files hold one step per line, '#' starting a comment. Numbers
  // are decimal, masks and addresses hexadecimal.
  //   begin SLOT [PREDICATE]                BEGIN with a fresh aligned address
  //   command OP SLOT ADDR                  any command
  //   report PIPE SLOT MARKER MASK [GAP]    one report
  //   use PIPE SLOT COUNT                   begin, plain reports, end on one pipe
  //   slice_use SLICE SLOT COUNT            the same on each pipe of a slice
  //   open SLICE SLOT COUNT                 begin and plain reports, no end
  //   end SLICE SLOT                        an end marker on each pipe of a slice
  //   slice_one SLICE SLOT MASK             both markers in one report, each pipe of a slice
  //   wait N | drain | quiet                timing
  //   reset core|apb|both                   a reset of minimum length
  //   expect_flag KIND SLOT PIPE            error flag in the reference model
  //   expect_count SLOT N                   results written for the slot
  //   expect_result SLOT VALUE              last result word of the slot
  //   clear                                 compare the registers, clear ERR_STATUS
  task automatic run_case_file(string name);
    int     fd;
    int     line_no;
    int     count;
    string  line;
    string  words[$];
    string  where;
    longint n [6];

    fd = $fopen(name, "r");
    if (fd == 0) begin
      fail($sformatf("sequence file %s not found", name));
      return;
    end
    note($sformatf("sequence file %s", name));
    line_no = 0;
    while ($fgets(line, fd) > 0) begin
      line_no++;
      where = $sformatf("%s:%0d", name, line_no);
      split_words(line, words);
      if (words.size() == 0) continue;

      count = words.size() - 1;
      for (int i = 0; i < 6; i++) n[i] = 0;
      for (int i = 1; i < words.size() && i <= 6; i++) begin
        if ((words[0] == "report" && i == 4) || (words[0] == "slice_one" && i == 3) || (words[0] == "command" && i == 3))
          n[i - 1] = longint'(parse_hex(words[i]));
        else
          n[i - 1] = longint'(words[i].atoi());
      end

      case (words[0])
        "begin":         if (count < 1) fail({where, ": needs a slot"});
                         else traffic.push_begin(n[0], count > 1 && n[1] != 0);
        "command":       if (count != 3) fail({where, ": needs op, slot and address"});
                         else traffic.push_command(2'(n[0]), n[1], 48'(n[2]));
        "report":        if (count < 4) fail({where, ": needs pipe, slot, marker and mask"});
                         else traffic.push_report(n[0], n[1], 2'(n[2]), 64'(n[3]), n[4]);
        "use":           if (count != 3) fail({where, ": needs pipe, slot and count"});
                         else traffic.push_use(n[0], n[1], n[2]);
        "slice_use":     if (count != 3) fail({where, ": needs slice, slot and count"});
                         else traffic.push_slice_use(n[0], n[1], n[2]);
        "open":          if (count != 3) fail({where, ": needs slice, slot and count"});
                         else traffic.push_slice_open(n[0], n[1], n[2]);
        "end":           if (count != 2) fail({where, ": needs slice and slot"});
                         else traffic.push_slice_end(n[0], n[1]);
        "slice_one":     if (count != 3) fail({where, ": needs slice, slot and mask"});
                         else traffic.push_slice_one(n[0], n[1], 64'(n[2]));
        "wait":          if (count != 1) fail({where, ": needs a cycle count"});
                         else wait_cycles(n[0]);
        "drain":         wait_pipes();
        "quiet":         wait_quiet();
        "reset": begin
          if (count != 1) fail({where, ": reset core, apb or both"});
          else if (words[1] == "core") pulse_core_reset(core_reset_ns);
          else if (words[1] == "apb") pulse_apb_reset(apb_reset_ns);
          else if (words[1] == "both") pulse_both_resets(core_reset_ns);
          else fail({where, ": reset core, apb or both"});
          wait_cycles(20);
        end
        "expect_flag":   if (count != 3) fail({where, ": needs kind, slot and pipe"});
                         else expect_flag(n[0], n[1], n[2]);
        "expect_count":  if (count != 2) fail({where, ": needs slot and count"});
                         else if (written_count[n[0]] != n[1])
                           fail($sformatf("%s: slot %0d written %0d times, expected %0d", where, n[0], written_count[n[0]], n[1]));
        "expect_result": if (count != 2) fail({where, ": needs slot and value"});
                         else expect_written(n[0], 64'(n[1]));
        "clear": begin
          check_registers();
          clear_errors();
        end
        default: fail({where, ": unknown step ", words[0]});
      endcase
    end
    $fclose(fd);
    wait_quiet();
  endtask

  // the list names one sequence file a line
  task automatic run_case_list(string list_name);
    int    fd;
    string line;
    string words[$];
    string names[$];

    fd = $fopen(list_name, "r");
    if (fd == 0) begin
      fail($sformatf("sequence list %s not found", list_name));
      return;
    end
    while ($fgets(line, fd) > 0) begin
      split_words(line, words);
      if (words.size() > 0) names.push_back(words[0]);
    end
    $fclose(fd);
    foreach (names[i]) run_case_file(names[i]);
  endtask

  // --------------------------------------------------------------------------
  // random
  // --------------------------------------------------------------------------

  task automatic test_random();
    int batches = 60;
    void'($value$plusargs("batches=%d", batches));

    axi.aw_ready_percent = traffic.rand_range(30, 100);
    axi.w_ready_percent  = traffic.rand_range(30, 100);
    axi.b_delay_max      = traffic.rand_range(0, 20);
    axi.error_percent    = 3;
    traffic.random_slot_low      = 0;
    traffic.random_slot_high     = traffic.rand_range(8, 40);
    note($sformatf("seed %0d: awready %0d%%, wready %0d%%, response delay up to %0d, slots 0 to %0d",
                   seed, axi.aw_ready_percent, axi.w_ready_percent, axi.b_delay_max, traffic.random_slot_high));

    for (int i = 0; i < batches; i++) begin
      traffic.push_random_batch(traffic.rand_range(1, 6), traffic.rand_range(1, 12), 3, 1);
      wait_cycles(traffic.rand_range(0, 60));
      while (traffic.command_queue.size() > 12) @(posedge clk);
    end
    wait_quiet(40000);
    check_registers();
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin
    bit [31:0] id;
    bit [31:0] irq_default;

    traffic.seed(seed);
    axi.random_state = 64'h2545_F491_4F6C_DD1D ^ 64'(seed);

    // both resets from the start, at their minimum length
    #(0.1 * 1ns);
    rst_n   = 1'b0;
    presetn = 1'b0;
    #(core_reset_ns * 1ns);
    rst_n   = 1'b1;
    presetn = 1'b1;
    repeat (20) @(posedge clk);

    reg_read(REG_ID, id);
    lanes = int'(id[7:0]);
    note($sformatf("run %s, seed %0d, clk period %0.4f ns, ID %h", test_name, seed, period_ns, id));
    if (id[31:16] != 16'h4F51 || id[15:8] != 8'd4 || lanes < 3 || lanes > 8) begin
      fail($sformatf("ID reads %h", id));
      finish_run();
    end
    if (lanes != LANES) fail($sformatf("ID gives %0d lanes, the package %0d", lanes, LANES));
    model = new(lanes);
    check_registers();

    // Every run but irq enables the error interrupt, so that the checker
    // follows each flag and clear. The random runs leave kinds out.
    if (test_name != "irq") begin
      irq_default = (test_name != "random") ? 32'hFF : (seed % 2 == 1) ? 32'hEE : 32'h11;
      void'($value$plusargs("irq_enable=%h", irq_default));
      reg_write(REG_IRQ_ENABLE, irq_default);
    end

    // The axi run also takes the ID cases, since the sign-off command takes
    // twelve runs at most and the top's list holds twelve.
    case (test_name)
      "workload":   test_workload();
      "latency":    test_latency();
      "reset_core": test_reset_core();
      "reset_apb":  test_reset_apb();
      "reset_both": test_reset_both();
      "reuse":      test_reuse();
      "markers":    test_markers();
      "axi":        begin test_axi(); test_axi_ids(); end
      "axi_ids":    test_axi_ids();
      "directed":   test_directed();
      "random":     test_random();
      "irq":        test_irq();
      default:      fail($sformatf("unknown run %s", test_name));
    endcase

    finish_run();
  end

endmodule
