// ============================================================================
// oqa_xcheck_axi.sv : AXI4 write subordinate of the four-state checks
// ============================================================================

// Ready inputs follow a fixed pattern with some back-pressure while active,
// and stay low otherwise. Handshakes are decided at the falling edge and
// counted at the next one. A response is raised once both handshakes of its
// write are past, and its ID and response lines are X while bvalid is low.
module oqa_xcheck_axi #(
  parameter int ADDR_W = 48
) (
  input  logic              clk,
  input  logic              active,
  input  logic [15:0]       expected_config,

  input  logic              axi_awvalid,
  output logic              axi_awready,
  input  logic [ADDR_W-1:0] axi_awaddr,
  input  logic [3:0]        axi_awid,
  input  logic [7:0]        axi_awlen,
  input  logic [2:0]        axi_awsize,
  input  logic [1:0]        axi_awburst,
  input  logic              axi_awlock,
  input  logic [3:0]        axi_awcache,
  input  logic [2:0]        axi_awprot,
  input  logic [3:0]        axi_awqos,
  input  logic              axi_wvalid,
  output logic              axi_wready,
  input  logic [63:0]       axi_wdata,
  input  logic [7:0]        axi_wstrb,
  input  logic              axi_wlast,
  output logic              axi_bvalid,
  input  logic              axi_bready,
  output logic [3:0]        axi_bid,
  output logic [1:0]        axi_bresp
);

  longint unsigned   cycle      = 0;
  int unsigned       aw_count   = 0;
  int unsigned       w_count    = 0;
  int unsigned       b_count    = 0;
  int unsigned       errors     = 0;
  bit                aw_fire    = 1'b0;
  bit                w_fire     = 1'b0;
  bit                b_fire     = 1'b0;
  logic [ADDR_W-1:0] write_address [$];
  logic [63:0]       write_data    [$];

  initial begin
    axi_awready = 1'b0;
    axi_wready  = 1'b0;
    axi_bvalid  = 1'b0;
    axi_bid     = 'x;
    axi_bresp   = 'x;
  end

  always @(posedge clk) cycle++;

  always @(negedge clk) begin
    int unsigned written;

    // handshakes at the edge just past
    aw_count += aw_fire;
    w_count  += w_fire;
    b_count  += b_fire;

    axi_awready = active && (cycle % 5) != 2;
    axi_wready  = active && (cycle % 3) != 1;

    written = aw_count < w_count ? aw_count : w_count;
    if (!(axi_bvalid && !b_fire)) begin
      if (written > b_count) begin
        axi_bvalid = 1'b1;
        axi_bid    = expected_config[3:0];
        axi_bresp  = 2'b00;
      end else begin
        axi_bvalid = 1'b0;
        axi_bid    = 'x;
        axi_bresp  = 'x;
      end
    end

    // handshakes at the coming edge
    aw_fire = axi_awvalid === 1'b1 && axi_awready;
    w_fire  = axi_wvalid === 1'b1 && axi_wready;
    b_fire  = axi_bvalid && axi_bready === 1'b1;

    if (aw_fire) begin
      write_address.push_back(axi_awaddr);
      if (axi_awid !== expected_config[3:0] || axi_awcache !== expected_config[7:4]
          || axi_awprot !== expected_config[10:8] || axi_awqos !== expected_config[15:12]
          || axi_awlen !== 8'd0 || axi_awsize !== 3'd3 || axi_awburst !== 2'b01 || axi_awlock !== 1'b0) begin
        $error("AW fields of write %0d do not match CONFIG and the fixed values", aw_count + 1);
        errors++;
      end
    end
    if (w_fire) begin
      write_data.push_back(axi_wdata);
      if (axi_wstrb !== 8'hFF || axi_wlast !== 1'b1) begin
        $error("W fields of write %0d are not the fixed values", w_count + 1);
        errors++;
      end
    end
  end

endmodule
