// ============================================================================
// wrapper_stubs.sv : macro wrappers as black boxes for the unit proofs
// ============================================================================

// Release 1.1 wrappers have no test_mode pin
`ifdef TEST_MODE_PIN
`define WRAPPER_TEST_MODE input logic test_mode,
`else
`define WRAPPER_TEST_MODE
`endif

// The write address and data are compared only while write_enable is set,
// because the macro ignores them at an edge without it. Every other pin is
// compared in every cycle. STRICT_PINS compares them always: the
// accumulator's update and forward registers stay on the free clock, so its
// store sees the same write address and data as release 1.1's in every cycle,
// and that case must pass.
`ifdef STRICT_PINS
`define WRITE_SEEN(value) (value)
`else
`define WRITE_SEEN(value) (write_enable ? (value) : '0)
`endif

module oqa_ram_1r1w_128x64 (
  input  logic        clk,
  `WRAPPER_TEST_MODE
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data
);

  register_file_pins u_pins (
    .clk           (clk),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data),
    .write_enable  (write_enable),
    .write_address (`WRITE_SEEN(write_address)),
    .write_data    (`WRITE_SEEN(write_data))
  );

endmodule

(* blackbox *)
module register_file_pins (
  input  logic        clk,
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data
);
endmodule

// every pin compared in every cycle
module oqa_ram_1p_128x64 (
  input  logic        clk,
  `WRAPPER_TEST_MODE
  input  logic        enable,
  input  logic        write_enable,
  input  logic [6:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  single_port_pins u_pins (
    .clk          (clk),
    .enable       (enable),
    .write_enable (write_enable),
    .address      (address),
    .write_data   (write_data),
    .read_data    (read_data)
  );

endmodule

(* blackbox *)
module single_port_pins (
  input  logic        clk,
  input  logic        enable,
  input  logic        write_enable,
  input  logic [6:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);
endmodule
