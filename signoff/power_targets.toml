# ============================================================================
# power_targets.toml : power targets of release 1.2 in mW, TT
# ============================================================================

# The sign-off run: the workload run of the bench, the whole run.
[workload]
oqa_slice = 60.0
oqa_merge = 12.0
oqa_top   = 260.0

# The idle window of the workload run: the clock runs, no report is offered
# and no query is open.
[idle]
oqa_slice = 20.0
oqa_merge = 8.0
oqa_top   = 100.0

# The run with most slot changes. No bar of its own is set, so it is held to
# the sign-off run's.
[slots]
oqa_slice = 60.0
oqa_merge = 12.0
oqa_top   = 260.0

# Copies of each partition in the top.
[partitions]
oqa_slice = 4
oqa_merge = 1
