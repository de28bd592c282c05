# ============================================================================
# oqa_slice.idle.toml : power of the slice over the idle window of the workload
# ============================================================================

include = "signoff/oqa_slice.toml"

# From 100 ns, some 75 ns after the core's reset ends, to the first report.
# The clock runs and APB reads and writes registers, while no report is
# offered and no query is open in any partition (scripts/activity_counts.py
# with --from-ns 100 --to-ns workload_start_ns).
[power]
from_ns = 100.0
to_ns   = "workload_start_ns"
