# ==============================================================================
# scan_swap.tcl : mux-D scan flops in place of plain flops
# ==============================================================================

# The swap runs ahead of initialize_floorplan, so that the outline is sized
# on the scan netlist. Each flop becomes the SDFH of its own drive
# and threshold flavour. SDFH only has QN, like DFFHQN, so the functional path
# keeps its polarity and the chains invert at every stage.

set block        [ord::get_db_block]
set db           [ord::get_db]
set invert_cell  [$db findMaster INVx2_ASAP7_75t_R]
set scan_enable  [$block findNet scan_en]

if { [$db findMaster SDFHx1_ASAP7_75t_R] == "NULL" || $invert_cell == "NULL" } {
  utl::error FLW 801 "Scan swap: SDFHx1 or INVx2 is not in the loaded libraries."
}
if { $scan_enable == "NULL" } {
  utl::error FLW 802 "Scan swap: the design has no scan_en net."
}

set excluded_patterns {}
if { [info exists ::env(SCAN_EXCLUDE)] } {
  set excluded_patterns $::env(SCAN_EXCLUDE)
}

# ------------------------------------------------------------------------------
# Flops to swap
# ------------------------------------------------------------------------------
set swapped 0
set kept    {}

foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { ![string match DFFHQ* $master_name] } {
    if { [string match DFF* $master_name] } {
      lappend kept "[$inst getName] ($master_name, no scan twin)"
    }
    continue
  }

  set name [$inst getName]
  set skip 0
  foreach pattern $excluded_patterns {
    if { [string match $pattern $name] } {
      set skip 1
    }
  }
  if { $skip } {
    lappend kept "$name (synchronizer)"
    continue
  }

  regexp {x(\d+)_ASAP7_75t_(\w+)$} $master_name -> drive flavour
  set scan_master [$db findMaster "SDFHx${drive}_ASAP7_75t_${flavour}"]
  if { $scan_master == "NULL" } {
    set scan_master [$db findMaster SDFHx1_ASAP7_75t_R]
  }

  set data_net  [[$inst findITerm D] getNet]
  set clock_net [[$inst findITerm CLK] getNet]
  set output_pin [$inst findITerm QN]
  set inverted_output 0
  if { $output_pin == "NULL" } {
    set output_pin [$inst findITerm Q]
    set inverted_output 1
  }
  set output_net [$output_pin getNet]

  $inst rename "${name}__plain"
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  odb::dbInst_destroy $inst

  # A Q-output flop gets an inverter at D, so that QN still carries Q.
  if { $inverted_output && $data_net != "NULL" } {
    set inverted_net [odb::dbNet_create $block "${name}__d_n"]
    set inverter [odb::dbInst_create $block $invert_cell "${name}__d_inv"]
    [$inverter findITerm A] connect $data_net
    [$inverter findITerm Y] connect $inverted_net
    set data_net $inverted_net
  }

  if { $data_net != "NULL" } {
    [$scan_flop findITerm D] connect $data_net
  }
  [$scan_flop findITerm CLK] connect $clock_net
  if { $output_net != "NULL" } {
    [$scan_flop findITerm QN] connect $output_net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

# ------------------------------------------------------------------------------
# Summary
# ------------------------------------------------------------------------------
utl::info FLW 803 "Scan swap: $swapped flops now SDFH, [llength $kept] sequential cells left out."
foreach entry $kept {
  puts "  left out: $entry"
}
