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

# Setup repair rebuffers without regard to slew: on the slice's scan_en it
# left an INVx1 driving nine loads over 46 um, 376 ps of slew against 320 in
# sign-off (route-11), where the router's own timer read 55 ps. The smallest
# inverters and buffers on wide nets of several loads are therefore sized up
# by rule, and the limits repaired after it.
set sized 0
foreach net [$block getNets] {
  if { [$net isSpecial] || [$net getITermCount] < 7 } {
    continue
  }
  set driver [$net getFirstOutput]
  if { $driver eq "NULL" } {
    continue
  }
  set master [[[$driver getInst] getMaster] getName]
  if { ![regexp {^(INVx1|BUFx2)_ASAP7_75t_(.*)$} $master - kind vt] } {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend xs [$box xMin]
    lappend ys [$box yMin]
  }
  set span [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  if { $span < 20 * [$block getDbUnitsPerMicron] } {
    continue
  }
  set bigger [expr { $kind eq "INVx1" ? "INVx3" : "BUFx4" }]_ASAP7_75t_$vt
  [$driver getInst] swapMaster [[ord::get_db] findMaster $bigger]
  incr sized
}
puts "eco_timing: $sized small drivers of wide nets sized up"
repair_design

# The synthesis constraints hold scan_en at 0, and every later stage reads
# them, so the flow computes no slew on the scan-enable tree while sign-off
# does: on the top of route-29 a BUFx2 drove 44 station flops' SE pins at
# 390 ps against 320 (signoff-top-5). Where ECO_SCAN_SLEW is set, the tree is
# repaired once more with scan_en free, and then held at 0 again.
if { $::env(ECO_SCAN_SLEW) } {
  unset_case_analysis [get_ports scan_en]
  repair_design
  set_case_analysis 0 [get_ports scan_en]
}

# Hold padding and the limits' buffers can take a little setup slack back.
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_pin_swap \
  -skip_gate_cloning -skip_buffer_removal -skip_last_gasp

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
