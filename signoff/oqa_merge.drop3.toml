# ============================================================================
# oqa_merge.drop3.toml : merge drop with 3 mW more on the store
# ============================================================================

# The supply drop is judged with each SRAM at no less than the 3 mW that the
# specification assumes at full rate. The address table has its 3 mW from
# the merge's limits; the gated store works only at closes and readout, so
# this run adds 3 mW to its own figure. make drop3 runs it with --only
# power,ir.
include = "signoff/oqa_merge.toml"

[power]
macro_mw.fakeregfile_128x64 = 3.0
