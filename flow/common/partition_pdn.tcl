# ==============================================================================
# partition_pdn.tcl : partition grid, rails and M5 straps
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
# The M5 straps are the partition's supply pins, and the top lands its M8
# mesh on them. They run over the banks too, whose supply pins are M4 bars
# across their full width, so each bank meets two straps of each net.
define_pdn_grid -name core -voltage_domains CORE -pins M5

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
# Each level sets its strap pitch (PDN_STRAP_PITCH). The drop in the M1 and
# M2 rails grows with the square of the pitch, because both the current that a
# rail collects and its length to the nearest strap grow with it. VDD and VSS
# straps alternate at half the pitch.
set strap_pitch $::env(PDN_STRAP_PITCH)
set strap_spacing [expr { $strap_pitch / 2.0 - 0.120 }]
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing $strap_spacing -pitch $strap_pitch -offset $::env(PDN_STRAP_OFFSET)

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# ------------------------------------------------------------------------------
# Banks and tables
# ------------------------------------------------------------------------------
set memories {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if { [string match fake* $master] && $master ni $memories } {
    lappend memories $master
  }
}
define_pdn_grid -name memories -voltage_domains CORE -macro -cells $memories -halo {0 0 0 0}
add_pdn_connect -grid memories -layers {M4 M5}
