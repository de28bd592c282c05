# ==============================================================================
# eco_timing.tcl : setup and hold repair on extracted wires
# ==============================================================================

# Sourced by route_post.tcl, which routes the changed nets. Repair may size,
# add buffers and move cells, so every cell whose master or place changed is
# noted, with its nets. Pin swaps, clones and buffer removal are left out,
# because they rewire nets that the note would miss, and the last gasp is left
# out because it may touch the clock tree.
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_pin_swap \
  -skip_gate_cloning -skip_buffer_removal -skip_last_gasp
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)

# Hold padding can take a little setup slack back.
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_pin_swap \
  -skip_gate_cloning -skip_buffer_removal -skip_last_gasp

# Setup repair rebuffers without regard to slew: on the slice's scan_en it
# left an INVx1 driving nine loads over 46 um, 376 ps of slew against 320
# (sign-off run of route-11), so the limits are repaired last.
repair_design

set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if { [dict exists $before $name] && [dict get $before $name] eq $now } {
    continue
  }
  incr changed
  lappend moved $name
  foreach iterm [$inst getITerms] {
    if { [$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial] } {
      lappend touched [$iterm getNet]
    }
  }
}
puts "eco_timing: $changed cells new, resized or moved"
