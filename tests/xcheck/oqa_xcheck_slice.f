// ============================================================================
// oqa_xcheck_slice.f : sources of the four-state check of oqa_slice
// ============================================================================
rtl/oqa_pkg.sv
rtl/oqa_ram_1r1w_128x64.sv
rtl/oqa_clock_gate.sv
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
models/fakeregfile_128x64.sv
tests/xcheck/oqa_xcheck_pkg.sv
tests/xcheck/oqa_xcheck_slice_tb.sv
