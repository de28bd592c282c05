# ==============================================================================
# pdn.tcl : top grid, rails to the M8 and M9 mesh
# ==============================================================================

# ------------------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------
# The bumps feed M9. Each rail has its bumps on a 40 um grid, so with a strap
# pair every 8 um two straps of each net cross every 16 um pad, and the M8
# straps spread the current across the die to the M5 straps below.
define_pdn_grid -name core -voltage_domains CORE

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 1.800 -pitch 3.84 -offset 0.96
add_pdn_stripe -grid core -layer M8 -width 1.600 -spacing 2.400 -pitch 8.0 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.600 -spacing 2.400 -pitch 8.0 -offset 2.0

# pdngen's default cut arrays break the deck's V6 spacing and the V8 wires,
# so the stacks from M5 to M8 and the M8 to M9 vias get wider cut pitches.
# A stack under a 1.6 um M8 strap also left M6 pads 1.536 um tall, over the
# deck's 0.64 um for M6 across its direction, and one row of V7 cuts outside
# its M7 pad (run signoff-top-2), so the stacks keep to eight rows.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows 8
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# ------------------------------------------------------------------------------
# Partitions
# ------------------------------------------------------------------------------
# A partition's supply pins are its own M5 straps. The mesh lands on them
# through the same stacks, and the top's own M5 straps stay off them.
define_pdn_grid -name partitions -voltage_domains CORE -macro \
  -cells {oqa_slice oqa_merge} -halo {0 0 0 0}
add_pdn_connect -grid partitions -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows 8
