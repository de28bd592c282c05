# ==============================================================================
# oqa_flat.sdc : memory derates for flat timing across the levels
# ==============================================================================

# Read after oqa_top.sdc in flat timing only, which is the one run that sees
# the partitions' memories. Their models have a typical view only, so they
# take the partitions' 10% each way there too.

set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeregfile_128x64 */fakeram7_128x64}]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells {*/fakeregfile_128x64 */fakeram7_128x64}]
