// ============================================================================
// oqa_xcheck_merge.f : sources of the four-state check of oqa_merge
// ============================================================================
rtl/oqa_pkg.sv
rtl/oqa_ram_1r1w_128x64.sv
rtl/oqa_ram_1p_128x64.sv
rtl/oqa_clock_gate.sv
rtl/oqa_level_reset.sv
rtl/oqa_merge_buffer.sv
rtl/oqa_part_arbiter.sv
rtl/oqa_merge_accumulator.sv
rtl/oqa_begin_queue.sv
rtl/oqa_command_unit.sv
rtl/oqa_result_readout.sv
rtl/oqa_axi_writer.sv
rtl/oqa_merge.sv
models/fakeregfile_128x64.sv
models/fakeram7_128x64.sv
tests/xcheck/oqa_xcheck_pkg.sv
tests/xcheck/oqa_xcheck_axi.sv
tests/xcheck/oqa_xcheck_merge_tb.sv
