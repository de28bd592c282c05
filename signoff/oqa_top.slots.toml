# ============================================================================
# oqa_top.slots.toml : power of the top on the run with most slot changes
# ============================================================================

include = "signoff/oqa_top.toml"

# The reuse run makes the most slot changes on slice 0's lanes of any run of
# the bench, 8,136 in 94,370 cycles (scripts/activity_counts.py on the RTL).

# The power_mw of this run still counts each partition with the power of
# its whole sign-off run, so scripts/check_power.py adds the top's own cells
# to the partitions' runs of the same kind.
[power]
workload = "test=reuse"
