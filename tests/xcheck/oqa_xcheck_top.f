// ============================================================================
// oqa_xcheck_top.f : sources of the four-state check of oqa_top
// ============================================================================
rtl/oqa_pkg.sv
rtl/oqa_ram_1r1w_128x64.sv
rtl/oqa_ram_1p_128x64.sv
rtl/oqa_clock_gate.sv
rtl/oqa_sync.sv
rtl/oqa_reset_sync.sv
rtl/oqa_level_reset.sv
rtl/oqa_find_first.sv
rtl/oqa_popcount.sv
rtl/oqa_skid.sv
rtl/oqa_reuse_wait.sv
rtl/oqa_lane_arbiter.sv
rtl/oqa_lane.sv
rtl/oqa_tracker.sv
rtl/oqa_close.sv
rtl/oqa_error_port.sv
rtl/oqa_slice.sv
rtl/oqa_merge_buffer.sv
rtl/oqa_part_arbiter.sv
rtl/oqa_merge_accumulator.sv
rtl/oqa_begin_queue.sv
rtl/oqa_command_unit.sv
rtl/oqa_result_readout.sv
rtl/oqa_axi_writer.sv
rtl/oqa_merge.sv
rtl/oqa_station.sv
rtl/oqa_apb_bridge.sv
rtl/oqa_regfile.sv
rtl/oqa_top.sv
models/fakeregfile_128x64.sv
models/fakeram7_128x64.sv
tests/xcheck/oqa_xcheck_pkg.sv
tests/xcheck/oqa_xcheck_axi.sv
tests/xcheck/oqa_xcheck_tb.sv
