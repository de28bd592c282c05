// ============================================================================
// oqa_regfile.sv : APB register file in the core clock domain, and the
//                  error interrupt, synchronized into pclk
// ============================================================================

module oqa_regfile
  import oqa_pkg::*;
(
  input  logic                          clk,
  input  logic                          reset,

  input  logic                          access_valid,
  input  logic                          access_write,
  input  logic [11:0]                   access_address,
  // writes to reserved and read-only bits are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]                   access_write_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0]                   access_read_data,

  input  logic [SLICES*3-1:0]           slice_err_valid,
  input  logic [SLICES*9-1:0]           slice_err_pipe,
  input  logic [SLICES*21-1:0]          slice_err_slot,
  input  logic [MERGE_ERR_KINDS-1:0]    merge_err_valid,
  input  logic [MERGE_ERR_KINDS*7-1:0]  merge_err_slot,
  input  logic                          result_written,
  input  logic [7:0]                    slots_in_flight,
  input  logic [3:0]                    writes_outstanding,

  output logic [3:0]                    cfg_awid,
  output logic [3:0]                    cfg_awcache,
  output logic [2:0]                    cfg_awprot,
  output logic [3:0]                    cfg_awqos,

  // error interrupt, level, on pclk
  input  logic                          pclk,
  input  logic                          apb_reset,
  output logic                          apb_irq
);

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [11:0] ADDR_ID         = 12'h000;
  localparam logic [11:0] ADDR_CONFIG     = 12'h004;
  localparam logic [11:0] ADDR_ERR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_RESULTS    = 12'h00C;
  localparam logic [11:0] ADDR_ACTIVITY   = 12'h010;
  localparam logic [11:0] ADDR_IRQ_ENABLE = 12'h014;
  localparam logic [11:0] ADDR_ERR_SLOT   = 12'h040;

  localparam logic [31:0] ID_VALUE = {16'h4F51, 8'(SLICES), 8'(LANES)};

  // ERR_STATUS bit of each slice error output
  localparam int SLICE_KIND [SLICE_ERR_KINDS] = '{ERR_DOUBLE_BEGIN, ERR_END_NO_BEGIN, ERR_DOUBLE_END};

  logic                    write_config;
  logic                    write_status;
  logic [ERR_KINDS-1:0]    error_event;
  logic [SLOT_W-1:0]       event_slot [ERR_KINDS];
  logic [4:0]              event_pipe [SLICE_ERR_KINDS];
  logic [ERR_KINDS-1:0]    error_flag;
  logic [ERR_KINDS-1:0]    error_clear;
  logic [ERR_KINDS-1:0]    error_record;
  logic [SLOT_W-1:0]       error_slot [ERR_KINDS];
  logic [4:0]              error_pipe [SLICE_ERR_KINDS];
  logic [31:0]             result_count;
  logic                    write_irq_enable;
  logic [ERR_KINDS-1:0]    irq_enable;
  logic                    irq_request;
  logic                    irq_request_sync;

  assign write_config = access_valid && access_write && (access_address == ADDR_CONFIG);
  assign write_status = access_valid && access_write && (access_address == ADDR_ERR_STATUS);
  assign write_irq_enable = access_valid && access_write && (access_address == ADDR_IRQ_ENABLE);

  // ==========================================================================
  // CONFIG
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (reset) begin
      cfg_awid    <= 4'h0;
      cfg_awcache <= 4'h3;
      cfg_awprot  <= 3'h0;
      cfg_awqos   <= 4'h0;
    end else if (write_config) begin
      cfg_awid    <= access_write_data[3:0];
      cfg_awcache <= access_write_data[7:4];
      cfg_awprot  <= access_write_data[10:8];
      cfg_awqos   <= access_write_data[15:12];
    end
  end

  // ==========================================================================
  // Error events
  // ==========================================================================

  // Merge kinds carry a slot only. Of the slice kinds the lowest slice wins,
  // and each slice has already chosen its lowest pipe.
  always_comb begin
    for (int k = 0; k < MERGE_ERR_KINDS; k++) begin
      error_event[k] = merge_err_valid[k];
      event_slot[k]  = merge_err_slot[7*k +: 7];
    end

    for (int j = 0; j < SLICE_ERR_KINDS; j++) begin
      error_event[SLICE_KIND[j]] = 1'b0;
      event_slot[SLICE_KIND[j]]  = '0;
      event_pipe[j]              = '0;
      for (int s = SLICES - 1; s >= 0; s--) begin
        if (slice_err_valid[3*s+j]) begin
          error_event[SLICE_KIND[j]] = 1'b1;
          event_slot[SLICE_KIND[j]]  = slice_err_slot[21*s+7*j +: 7];
          event_pipe[j]              = {2'(s), slice_err_pipe[9*s+3*j +: 3]};
        end
      end
    end
  end

  // ==========================================================================
  // ERR_STATUS and ERR_SLOT
  // ==========================================================================

  // A new event wins over a clearing write of the same cycle, and it is
  // recorded as the first error after that clear.
  assign error_clear  = write_status ? access_write_data[ERR_KINDS-1:0] : '0;
  assign error_record = error_event & (~error_flag | error_clear);

  always_ff @(posedge clk) begin
    if (reset) begin
      error_flag <= '0;
    end else begin
      error_flag <= (error_flag & ~error_clear) | error_event;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < ERR_KINDS; k++) begin
      if (reset) begin
        error_slot[k] <= '0;
      end else if (error_record[k]) begin
        error_slot[k] <= event_slot[k];
      end
    end
  end

  // pipe field, slice kinds only
  always_ff @(posedge clk) begin
    for (int j = 0; j < SLICE_ERR_KINDS; j++) begin
      if (reset) begin
        error_pipe[j] <= '0;
      end else if (error_record[SLICE_KIND[j]]) begin
        error_pipe[j] <= event_pipe[j];
      end
    end
  end

  // ==========================================================================
  // IRQ_ENABLE and the error interrupt
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (reset) begin
      irq_enable <= '0;
    end else if (write_irq_enable) begin
      irq_enable <= access_write_data[ERR_KINDS-1:0];
    end
  end

  // The request is a flop of its own, so that only a register's output
  // enters the synchronizer into pclk.
  always_ff @(posedge clk) begin
    if (reset) begin
      irq_request <= 1'b0;
    end else begin
      irq_request <= |(error_flag & irq_enable);
    end
  end

  oqa_sync u_irq_sync (
    .clk      (pclk),
    .data_in  (irq_request),
    .data_out (irq_request_sync)
  );

  // apb_irq is low while the pclk side is in reset.
  always_ff @(posedge pclk) begin
    if (apb_reset) begin
      apb_irq <= 1'b0;
    end else begin
      apb_irq <= irq_request_sync;
    end
  end

  // ==========================================================================
  // RESULTS
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (reset) begin
      result_count <= '0;
    end else if (result_written) begin
      result_count <= result_count + 32'd1;
    end
  end

  // ==========================================================================
  // Read data
  // ==========================================================================

  always_comb begin
    access_read_data = '0;
    case (access_address)
      ADDR_ID: begin
        access_read_data = ID_VALUE;
      end
      ADDR_CONFIG: begin
        access_read_data[3:0]   = cfg_awid;
        access_read_data[7:4]   = cfg_awcache;
        access_read_data[10:8]  = cfg_awprot;
        access_read_data[15:12] = cfg_awqos;
      end
      ADDR_ERR_STATUS: begin
        access_read_data[ERR_KINDS-1:0] = error_flag;
      end
      ADDR_RESULTS: begin
        access_read_data = result_count;
      end
      ADDR_ACTIVITY: begin
        access_read_data[7:0]  = slots_in_flight;
        access_read_data[11:8] = writes_outstanding;
      end
      ADDR_IRQ_ENABLE: begin
        access_read_data[ERR_KINDS-1:0] = irq_enable;
      end
      default: begin
        for (int k = 0; k < ERR_KINDS; k++) begin
          if (access_address == ADDR_ERR_SLOT + 12'(4*k)) begin
            access_read_data[6:0]  = error_slot[k];
            access_read_data[31]   = error_flag[k];
          end
        end
        for (int j = 0; j < SLICE_ERR_KINDS; j++) begin
          if (access_address == ADDR_ERR_SLOT + 12'(4*SLICE_KIND[j])) begin
            access_read_data[12:8] = error_pipe[j];
          end
        end
      end
    endcase
  end

endmodule
