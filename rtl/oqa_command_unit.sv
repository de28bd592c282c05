// ============================================================================
// oqa_command_unit.sv : BEGIN intake, address table and in-flight slots
// ============================================================================

module oqa_command_unit
  import oqa_pkg::*;
(
  input  logic              clk,
  input  logic              logic_reset,
  input  logic              port_reset,
  input  logic              test_mode,

  input  logic              cmd_valid,
  output logic              cmd_ready,
  input  logic [1:0]        cmd_op,
  input  logic [SLOT_W-1:0] cmd_slot,
  input  logic [ADDR_W-1:0] cmd_addr,

  input  logic              readout_read,
  input  logic [SLOT_W-1:0] readout_slot,
  output logic [ADDR_W-1:0] table_address,
  output logic              table_predicate,

  output logic              push,
  output logic [SLOT_W-1:0] push_slot,

  output logic              reserved_flag,
  output logic              unaligned_flag,
  output logic [SLOT_W-1:0] flag_slot,
  output logic [7:0]        inflight_count
);

  localparam int COMMAND_W   = 2 + SLOT_W + ADDR_W;
  localparam int LINE_W      = ADDR_W - 3;
  localparam int PREDICATE   = LINE_W;
  localparam int ENTRY_PAD_W = WORD_W - LINE_W - 1;
  localparam int GROUP_SLOTS = 16;
  localparam int GROUPS      = SLOTS / GROUP_SLOTS;
  localparam int GROUP_W     = SLOT_W - $clog2(GROUP_SLOTS);

  logic                 head_valid;
  logic                 head_take;
  logic [COMMAND_W-1:0] head_data;
  logic [1:0]           head_op;
  logic [SLOT_W-1:0]    head_slot;
  logic [ADDR_W-1:0]    head_addr;
  logic                 head_begin;

  logic [SLOTS-1:0]     inflight;
  logic                 write_valid;
  logic                 write_free;
  logic [SLOT_W-1:0]    write_slot;
  logic [LINE_W-1:0]    write_line;
  logic                 write_predicate;
  logic                 begin_take;
  logic [WORD_W-1:0]    table_data;
  logic                 write_clk;

  // command input buffer
  oqa_merge_buffer #(
    .WIDTH (COMMAND_W)
  ) u_buffer (
    .clk         (clk),
    .logic_reset (logic_reset),
    .port_reset  (port_reset),
    .in_valid    (cmd_valid),
    .in_ready    (cmd_ready),
    .in_data     ({cmd_op, cmd_slot, cmd_addr}),
    .out_valid   (head_valid),
    .out_ready   (head_take),
    .out_data    (head_data)
  );

  assign {head_op, head_slot, head_addr} = head_data;

  // accept or hold the head command
  // Ops 2 and 3 are taken and dropped at once. A BEGIN waits while its slot
  // is in flight or the table write of the previous BEGIN is still waiting.
  assign head_begin = head_op == OP_BEGIN_COUNT || head_op == OP_BEGIN_PREDICATE;
  assign write_free = !write_valid || !readout_read;
  assign head_take  = head_valid && (!head_begin || (!inflight[head_slot] && write_free));
  assign begin_take = head_take && head_begin;

  assign reserved_flag  = head_take && !head_begin;
  assign unaligned_flag = begin_take && (head_addr[2:0] != 3'd0);
  assign flag_slot      = head_slot;

  // in-flight slots
  // A group's bits change only at reset, at a BEGIN taken for one of its
  // slots or at a readout of one of them. The enable takes any head command
  // in the group in place of begin_take, whose in-flight lookup is too late
  // for the gate.
  for (genvar group = 0; group < GROUPS; group++) begin : g_inflight
    logic                   head_group;
    logic                   readout_group;
    logic                   group_clk;
    logic [GROUP_SLOTS-1:0] group_inflight;

    assign head_group    = head_valid && head_slot[SLOT_W-1 -: GROUP_W] == GROUP_W'(group);
    assign readout_group = readout_read && readout_slot[SLOT_W-1 -: GROUP_W] == GROUP_W'(group);

    oqa_clock_gate u_gate (
      .clk       (clk),
      .enable    (logic_reset || head_group || readout_group),
      .test_mode (test_mode),
      .gated_clk (group_clk)
    );

    always_ff @(posedge group_clk) begin
      if (logic_reset) begin
        group_inflight <= '0;
      end else begin
        if (begin_take && head_group) begin
          group_inflight[head_slot[SLOT_W-GROUP_W-1:0]] <= 1'b1;
        end
        if (readout_group) begin
          group_inflight[readout_slot[SLOT_W-GROUP_W-1:0]] <= 1'b0;
        end
      end
    end

    assign inflight[group*GROUP_SLOTS +: GROUP_SLOTS] = group_inflight;
  end

  always_ff @(posedge clk) begin
    if (logic_reset) begin
      inflight_count <= '0;
    end else begin
      inflight_count <= inflight_count + 8'(begin_take) - 8'(readout_read);
    end
  end

  // table write stage
  // The readout's table read wins the single port, so the write and the
  // queue push that follows it wait for the next free cycle.
  always_ff @(posedge clk) begin
    if (logic_reset) begin
      write_valid <= 1'b0;
    end else if (write_free) begin
      write_valid <= begin_take;
    end
  end

  // The entry loads only at a taken BEGIN, so its clock runs while a head
  // command waits.
  oqa_clock_gate u_write_gate (
    .clk       (clk),
    .enable    (head_valid),
    .test_mode (test_mode),
    .gated_clk (write_clk)
  );

  always_ff @(posedge write_clk) begin
    if (begin_take) begin
      write_slot      <= head_slot;
      write_line      <= head_addr[ADDR_W-1:3];
      write_predicate <= head_op == OP_BEGIN_PREDICATE;
    end
  end

  assign push      = write_valid && !readout_read;
  assign push_slot = write_slot;

  // address table
  oqa_ram_1p_128x64 u_table (
    .clk          (clk),
    .test_mode    (test_mode),
    .enable       (readout_read || write_valid),
    .write_enable (!readout_read),
    .address      (readout_read ? readout_slot : write_slot),
    .write_data   ({{ENTRY_PAD_W{1'b0}}, write_predicate, write_line}),
    .read_data    (table_data)
  );

  assign table_address   = {table_data[LINE_W-1:0], 3'b000};
  assign table_predicate = table_data[PREDICATE];

endmodule
