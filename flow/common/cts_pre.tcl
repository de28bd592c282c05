# ==============================================================================
# cts_pre.tcl : clock wire estimate, SRAM clock pins off the tree
# ==============================================================================

# Clock wires go on M5, whose resistance is well under the platform's default
# clock estimate.
set_wire_rc -clock -layer M5

# ------------------------------------------------------------------------------
# SRAM clock pins
# ------------------------------------------------------------------------------
# The tree builder would put the macros on a tree of their own, far from the
# arrival of the lane registers beside them. Their clock pins, or the clock
# pins of the gates in front of them, are taken off the clock net here and
# hung on the register tree in cts_post.tcl.
set block [ord::get_db_block]
set clock_port [get_property [lindex [get_property [all_clocks] sources] 0] full_name]
set clock_net [[$block findBTerm $clock_port] getNet]

source $::env(COMMON_DIR)/cts_procs.tcl

set ::sram_clock_pins {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set pin_name [[$iterm getMTerm] getName]
    if { [$iterm getNet] eq $clock_net } {
      lappend ::sram_clock_pins [list [$inst getName] $pin_name [$inst getName] $pin_name]
      $iterm disconnect
      continue
    }
    set gate [macro_gate $iterm]
    if { $gate ne "" && [[$gate findITerm CLK] getNet] eq $clock_net } {
      lappend ::sram_clock_pins [list [$inst getName] $pin_name [$gate getName] CLK]
      [$gate findITerm CLK] disconnect
    }
  }
}
puts "cts_pre: [llength $::sram_clock_pins] SRAM clock legs taken off $clock_port"
