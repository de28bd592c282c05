// ============================================================================
// oqa_tb_apb.sv : APB master of the testbench
// ============================================================================

module oqa_tb_apb (
  input  logic        pclk,
  input  logic        presetn,
  output logic        psel,
  output logic        penable,
  output logic        pwrite,
  output logic [11:0] paddr,
  output logic [31:0] pwdata,
  input  logic [31:0] prdata,
  input  logic        pready,
  input  logic        pslverr
);

  int   timeout_cycles = 64;
  logic select         = 1'b0;
  logic enable         = 1'b0;
  int      started     = 0;
  realtime setup_time  = 0;

  // the master is idle while presetn is low
  assign psel    = select && presetn;
  assign penable = enable && presetn;

  initial begin
    pwrite = 1'b0;
    paddr  = '0;
    pwdata = '0;
  end

  // ==========================================================================
  // Transfer engine
  // ==========================================================================

  // The transfer runs in one process and callers queue on a lock, so that the
  // many call sites of transfer stay small.
  bit        lock          = 1'b0;
  bit        request       = 1'b0;
  bit        request_write = 1'b0;
  bit [11:0] request_addr  = '0;
  bit [31:0] request_wdata = '0;
  bit [31:0] answer_rdata;
  bit        answer_slverr;
  bit        answer_completed;
  bit        answer_timed_out;
  int        answer_cycles;

  initial begin
    forever begin
      wait (request);
      answer_rdata     = '0;
      answer_slverr    = 1'b0;
      answer_completed = 1'b0;
      answer_timed_out = 1'b0;
      answer_cycles    = 0;
      while (!presetn) @(posedge pclk);

      // setup phase
      select <= 1'b1;
      enable <= 1'b0;
      pwrite <= request_write;
      paddr  <= request_addr;
      pwdata <= request_write ? request_wdata : 32'h0;
      started++;
      setup_time = $realtime;
      @(posedge pclk);

      // access phase, cut short by presetn
      if (presetn) begin
        enable <= 1'b1;
        forever begin
          @(posedge pclk);
          answer_cycles++;
          if (!presetn) break;
          if (pready === 1'b1) begin
            answer_rdata     = prdata;
            answer_slverr    = pslverr;
            answer_completed = 1'b1;
            break;
          end
          if (answer_cycles > timeout_cycles) begin
            answer_timed_out = 1'b1;
            break;
          end
        end
      end

      select <= 1'b0;
      enable <= 1'b0;
      request = 1'b0;
    end
  end

  // completed is 0 when presetn cut the transfer short, timed_out when no
  // pready came within timeout_cycles of the access phase
  task automatic transfer(
    input  bit        write,
    input  bit [11:0] addr,
    input  bit [31:0] wdata,
    output bit [31:0] rdata,
    output bit        slverr,
    output bit        completed,
    output bit        timed_out,
    output int        cycles
  );
    while (lock) @(posedge pclk);
    lock          = 1'b1;
    request_write = write;
    request_addr  = addr;
    request_wdata = wdata;
    request       = 1'b1;
    wait (!request);
    rdata     = answer_rdata;
    slverr    = answer_slverr;
    completed = answer_completed;
    timed_out = answer_timed_out;
    cycles    = answer_cycles;
    lock      = 1'b0;
  endtask

endmodule
