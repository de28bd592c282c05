# ============================================================================
# oqa_slice.drop3.toml : slice drop with 3 mW more on every bank
# ============================================================================

# The supply drop is judged with each SRAM at no less than the 3 mW that the
# specification assumes at full rate. Gated bank clocks bring a bank's own
# figure in the workload near or below that, so this run adds 3 mW to each
# bank's own figure. make drop3 runs it with --only power,ir.
include = "signoff/oqa_slice.toml"

[power]
macro_mw.fakeregfile_128x64 = 3.0
