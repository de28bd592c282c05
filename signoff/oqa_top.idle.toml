# ============================================================================
# oqa_top.idle.toml : power of the top over the idle window of the workload
# ============================================================================

include = "signoff/oqa_top.toml"

# From 100 ns, some 75 ns after the core's reset ends, to the first report.
# The clock runs and APB reads and writes registers, while no report is
# offered and no query is open in any partition (scripts/activity_counts.py
# with --from-ns 100 --to-ns workload_start_ns).
# The power_mw of this run still counts each partition with the power of
# its whole sign-off run, so scripts/check_power.py adds the top's own cells
# to the partitions' runs of the same kind.
[power]
from_ns = 100.0
to_ns   = "workload_start_ns"
