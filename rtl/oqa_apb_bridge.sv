// ============================================================================
// oqa_apb_bridge.sv : APB slave with request/acknowledge crossing to clk
// ============================================================================

// The APB side holds the address, write flag and write data in flops that
// change only while the request is low, so the core side may capture them on
// its synchronized request alone. The core side holds its read data in a flop
// without reset, which keeps an acknowledge that a core reset cuts short
// from returning reset values.
module oqa_apb_bridge (
  input  logic        pclk,
  input  logic        apb_reset,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  input  logic        clk,
  input  logic        core_logic_reset,
  input  logic        core_port_reset,
  output logic        access_valid,
  output logic        access_write,
  output logic [11:0] access_address,
  output logic [31:0] access_write_data,
  input  logic [31:0] access_read_data
);

  typedef enum logic [1:0] {
    DRAIN = 2'd0,
    IDLE  = 2'd1,
    WAIT  = 2'd2
  } apb_state_t;

  apb_state_t  apb_state;
  logic        request;
  logic        held_write;
  logic [11:0] held_address;
  logic [31:0] held_write_data;
  logic        acknowledge_sync;
  logic        core_armed_sync;
  logic        start;
  logic        finish_ok;
  logic        finish_error;
  logic        request_sync;
  logic        core_armed;
  logic        acknowledge;
  logic        take;
  logic [31:0] read_data_held;

  // ==========================================================================
  // APB side (pclk)
  // ==========================================================================

  oqa_sync u_acknowledge_sync (
    .clk      (pclk),
    .data_in  (acknowledge),
    .data_out (acknowledge_sync)
  );

  oqa_sync u_core_armed_sync (
    .clk      (pclk),
    .data_in  (core_armed),
    .data_out (core_armed_sync)
  );

  // access phase starts, completion
  assign start        = (apb_state == IDLE) && apb_psel && apb_penable;
  assign finish_ok    = (apb_state == WAIT) && acknowledge_sync;
  assign finish_error = (start && !core_armed_sync) || ((apb_state == WAIT) && !acknowledge_sync && !core_armed_sync);

  // An acknowledge seen together with a lost core takes precedence, because
  // the access was then performed and its read data is already held.
  always_ff @(posedge pclk) begin
    if (apb_reset) begin
      apb_state <= DRAIN;
    end else begin
      case (apb_state)
        IDLE: begin
          if (start) begin
            apb_state <= core_armed_sync ? WAIT : DRAIN;
          end
        end
        WAIT: begin
          if (acknowledge_sync || !core_armed_sync) begin
            apb_state <= DRAIN;
          end
        end
        default: begin
          if (!acknowledge_sync) begin
            apb_state <= IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge pclk) begin
    if (apb_reset) begin
      request <= 1'b0;
    end else if (start && core_armed_sync) begin
      request <= 1'b1;
    end else if (finish_ok || finish_error) begin
      request <= 1'b0;
    end
  end

  always_ff @(posedge pclk) begin
    if (start) begin
      held_write      <= apb_pwrite;
      held_address    <= apb_paddr;
      held_write_data <= apb_pwdata;
    end
  end

  // APB outputs
  always_ff @(posedge pclk) begin
    if (apb_reset) begin
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
    end else begin
      apb_pready  <= finish_ok || finish_error;
      apb_pslverr <= finish_error;
    end
  end

  always_ff @(posedge pclk) begin
    if (finish_ok && !held_write) begin
      apb_prdata <= read_data_held;
    end else begin
      apb_prdata <= '0;
    end
  end

  // ==========================================================================
  // Core side (clk)
  // ==========================================================================

  oqa_sync u_request_sync (
    .clk      (clk),
    .data_in  (request),
    .data_out (request_sync)
  );

  // After its own reset the core side waits for the request to be seen low,
  // so a request left up by an APB side that has not yet noticed the reset
  // is never taken as a new access.
  always_ff @(posedge clk) begin
    if (core_port_reset) begin
      core_armed <= 1'b0;
    end else if (!request_sync) begin
      core_armed <= 1'b1;
    end
  end

  assign take = core_armed && request_sync && !acknowledge && !access_valid;

  always_ff @(posedge clk) begin
    if (core_logic_reset) begin
      access_valid <= 1'b0;
    end else begin
      access_valid <= take;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      access_write      <= held_write;
      access_address    <= held_address;
      access_write_data <= held_write_data;
    end
  end

  always_ff @(posedge clk) begin
    if (core_logic_reset) begin
      acknowledge <= 1'b0;
    end else if (access_valid) begin
      acknowledge <= 1'b1;
    end else if (!request_sync) begin
      acknowledge <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (access_valid) begin
      read_data_held <= access_read_data;
    end
  end

endmodule
