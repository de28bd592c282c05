# ============================================================================
# oqa_slice.slots.toml : power of the slice on the run with most slot changes
# ============================================================================

include = "signoff/oqa_slice.toml"

# The reuse run makes the most slot changes on slice 0's lanes of any run of
# the bench, 8,136 in 94,370 cycles (scripts/activity_counts.py on the RTL).
[power]
workload = "test=reuse"
