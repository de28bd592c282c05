// ============================================================================
// oqa_axi_writer.sv : AXI4 write master for query results
// ============================================================================

module oqa_axi_writer
  import oqa_pkg::*;
(
  input  logic                clk,
  input  logic                logic_reset,
  input  logic                port_reset,
  input  logic                test_mode,

  input  logic                launch,
  input  logic [SLOT_W-1:0]   launch_slot,
  output logic                launch_allowed,

  input  logic                result_valid,
  input  logic [ADDR_W-1:0]   result_address,
  input  logic [WORD_W-1:0]   result_data,

  input  logic [AXI_ID_W-1:0] cfg_awid,
  input  logic [3:0]          cfg_awcache,
  input  logic [2:0]          cfg_awprot,
  input  logic [3:0]          cfg_awqos,

  output logic                axi_awvalid,
  input  logic                axi_awready,
  output logic [ADDR_W-1:0]   axi_awaddr,
  output logic [AXI_ID_W-1:0] axi_awid,
  output logic [3:0]          axi_awcache,
  output logic [2:0]          axi_awprot,
  output logic [3:0]          axi_awqos,
  output logic                axi_wvalid,
  input  logic                axi_wready,
  output logic [WORD_W-1:0]   axi_wdata,
  input  logic                axi_bvalid,
  output logic                axi_bready,
  input  logic [AXI_ID_W-1:0] axi_bid,
  input  logic [1:0]          axi_bresp,

  output logic                result_sent,
  output logic                response_error,
  output logic [SLOT_W-1:0]   response_slot,
  output logic [3:0]          outstanding
);

  logic [AXI_ID_W-1:0] config_id;
  logic [3:0]          config_cache;
  logic [2:0]          config_prot;
  logic [3:0]          config_qos;

  logic                output_free;
  logic                output_busy_before;
  logic                output_release;
  logic                output_load;
  logic                output_clk;
  logic                hold_load;
  logic                hold_clk;
  logic                hold_valid;
  logic [ADDR_W-1:0]   hold_address;
  logic [WORD_W-1:0]   hold_data;
  logic [1:0]          pending;
  logic [3:0]          in_flight;

  logic                response_valid;
  logic                response_bad;
  logic [AXI_ID_W-1:0] response_id;

  logic [MAX_OUTSTANDING-1:0] entry_valid;
  logic [MAX_OUTSTANDING-1:0] entry_loaded;
  logic [SLOT_W-1:0]          entry_slot [MAX_OUTSTANDING];
  logic [AXI_ID_W-1:0]        entry_id   [MAX_OUTSTANDING];
  logic [MAX_OUTSTANDING-1:0] next_valid;
  logic [MAX_OUTSTANDING-1:0] next_loaded;
  logic [SLOT_W-1:0]          next_slot  [MAX_OUTSTANDING];
  logic [AXI_ID_W-1:0]        next_id    [MAX_OUTSTANDING];
  logic [$clog2(MAX_OUTSTANDING)-1:0] match_index;
  logic [$clog2(MAX_OUTSTANDING)-1:0] load_index;
  logic [$clog2(MAX_OUTSTANDING)-1:0] append_index;

  // configuration inputs
  always_ff @(posedge clk) begin
    config_id    <= cfg_awid;
    config_cache <= cfg_awcache;
    config_prot  <= cfg_awprot;
    config_qos   <= cfg_awqos;
  end

  // launch credit
  // Two results may sit between the readout and the AXI ports (hold and
  // output registers), and eight writes may wait for their response.
  assign output_free    = !axi_awvalid && !axi_wvalid;
  assign output_release = output_busy_before && output_free;
  assign launch_allowed  = (pending != 2'd2) && (in_flight != 4'd8);

  always_ff @(posedge clk) begin
    if (logic_reset) begin
      output_busy_before <= 1'b0;
      pending            <= '0;
      in_flight             <= '0;
    end else begin
      output_busy_before <= !output_free;
      pending            <= pending + 2'(launch) - 2'(output_release);
      in_flight             <= in_flight + 4'(launch) - 4'(response_valid);
    end
  end

  // hold register
  assign output_load = output_free && (hold_valid || result_valid);

  always_ff @(posedge clk) begin
    if (logic_reset) begin
      hold_valid <= 1'b0;
    end else if (output_load) begin
      hold_valid <= hold_valid && result_valid;
    end else if (result_valid) begin
      hold_valid <= 1'b1;
    end
  end

  assign hold_load = result_valid && (hold_valid || !output_free);

  oqa_clock_gate u_hold_gate (
    .clk       (clk),
    .enable    (hold_load),
    .test_mode (test_mode),
    .gated_clk (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    if (hold_load) begin
      hold_address <= result_address;
      hold_data    <= result_data;
    end
  end

  // address and data channels
  always_ff @(posedge clk) begin
    if (logic_reset) begin
      axi_awvalid <= 1'b0;
      axi_wvalid  <= 1'b0;
    end else if (output_load) begin
      axi_awvalid <= 1'b1;
      axi_wvalid  <= 1'b1;
    end else begin
      axi_awvalid <= axi_awvalid && !axi_awready;
      axi_wvalid  <= axi_wvalid && !axi_wready;
    end
  end

  oqa_clock_gate u_output_gate (
    .clk       (clk),
    .enable    (output_load),
    .test_mode (test_mode),
    .gated_clk (output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (output_load) begin
      axi_awaddr  <= hold_valid ? hold_address : result_address;
      axi_wdata   <= hold_valid ? hold_data : result_data;
      axi_awid    <= config_id;
      axi_awcache <= config_cache;
      axi_awprot  <= config_prot;
      axi_awqos   <= config_qos;
    end
  end

  // response channel
  always_ff @(posedge clk) begin
    if (port_reset) begin
      axi_bready <= 1'b0;
    end else begin
      axi_bready <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (logic_reset) begin
      response_valid <= 1'b0;
    end else begin
      response_valid <= axi_bvalid && axi_bready;
    end
  end

  always_ff @(posedge clk) begin
    response_bad <= axi_bresp != 2'b00;
    response_id  <= axi_bid;
  end

  // writes awaiting a response, oldest first
  // An entry is made at launch and takes its ID when its result is loaded
  // for the address channel. A response belongs to the oldest loaded entry
  // of its ID, because AXI keeps order only within one ID; a response of an
  // ID that no entry holds is given to the oldest entry.
  always_comb begin
    match_index = '0;
    load_index  = '0;
    for (int entry = MAX_OUTSTANDING - 1; entry >= 0; entry--) begin
      if (entry_valid[entry] && entry_loaded[entry] && entry_id[entry] == response_id) begin
        match_index = entry[$clog2(MAX_OUTSTANDING)-1:0];
      end
      if (entry_valid[entry] && !entry_loaded[entry]) begin
        load_index = entry[$clog2(MAX_OUTSTANDING)-1:0];
      end
    end
  end

  always_comb begin
    next_valid  = entry_valid;
    next_loaded = entry_loaded;
    next_slot   = entry_slot;
    next_id     = entry_id;

    if (output_load) begin
      next_loaded[load_index] = 1'b1;
      next_id[load_index]     = config_id;
    end

    if (response_valid) begin
      for (int entry = 0; entry < MAX_OUTSTANDING; entry++) begin
        if (entry >= int'(match_index)) begin
          if (entry < MAX_OUTSTANDING - 1) begin
            next_valid[entry]  = next_valid[entry + 1];
            next_loaded[entry] = next_loaded[entry + 1];
            next_slot[entry]   = next_slot[entry + 1];
            next_id[entry]     = next_id[entry + 1];
          end else begin
            next_valid[entry]  = 1'b0;
            next_loaded[entry] = 1'b0;
          end
        end
      end
    end

    append_index = '0;
    for (int entry = MAX_OUTSTANDING - 1; entry >= 0; entry--) begin
      if (!next_valid[entry]) begin
        append_index = entry[$clog2(MAX_OUTSTANDING)-1:0];
      end
    end
    if (launch) begin
      next_valid[append_index]  = 1'b1;
      next_loaded[append_index] = 1'b0;
      next_slot[append_index]   = launch_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (logic_reset) begin
      entry_valid  <= '0;
      entry_loaded <= '0;
    end else begin
      entry_valid  <= next_valid;
      entry_loaded <= next_loaded;
    end
  end

  always_ff @(posedge clk) begin
    entry_slot <= next_slot;
    entry_id   <= next_id;
  end

  assign response_error = response_valid && response_bad;
  assign response_slot  = entry_slot[match_index];

  // status
  always_ff @(posedge clk) begin
    if (logic_reset) begin
      result_sent <= 1'b0;
      outstanding <= '0;
    end else begin
      result_sent <= axi_awvalid && axi_awready;
      outstanding <= outstanding + 4'(result_sent) - 4'(response_valid);
    end
  end

endmodule
