# ==============================================================================
# htree.tcl : clock H-tree from the clk pin to the taps
# ==============================================================================

set block [ord::get_db_block]

proc um { value } {
  expr { double($value) / [[ord::get_db_block] getDbUnitsPerMicron] }
}

proc center_of { box } {
  list [um [expr { ([$box xMin] + [$box xMax]) / 2 }]] [um [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

set trunk_cell BUFx16f_ASAP7_75t_R
set tap_cell   BUFx12f_ASAP7_75t_R

# ------------------------------------------------------------------------------
# Clock pin, partitions and sinks
# ------------------------------------------------------------------------------
set clock_port [$block findBTerm clk]
set clock_net  [$clock_port getNet]
lassign [center_of [$clock_port getBBox]] pin_x

set partitions {}
set sinks {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if { [[$inst getMaster] isBlock] } {
    lappend partitions [list [$inst getName] $iterm]
  } else {
    lappend sinks $iterm
  }
}
set partitions [lsort -dictionary -index 0 $partitions]
if { [llength $partitions] != 5 } {
  utl::error FLW 861 "H-tree: [llength $partitions] partitions on clk, 5 expected."
}

# ------------------------------------------------------------------------------
# Band and west column
# ------------------------------------------------------------------------------
# The band lies between the partitions wholly above and wholly below the core
# middle. The merge spans it and bounds the band in the east.
set core        [$block getCoreArea]
set core_middle [um [expr { ([$core yMin] + [$core yMax]) / 2 }]]
set band_bottom [um [$core yMin]]
set band_top    [um [$core yMax]]
set west_edge   [um [$core xMax]]
foreach entry $partitions {
  set box [[[lindex $entry 1] getInst] getBBox]
  set west_edge [expr { min($west_edge, [um [$box xMin]]) }]
  if { [um [$box yMin]] > $core_middle } {
    set band_top [expr { min($band_top, [um [$box yMin]]) }]
  } elseif { [um [$box yMax]] < $core_middle } {
    set band_bottom [expr { max($band_bottom, [um [$box yMax]]) }]
  }
}
set band_middle [expr { ($band_bottom + $band_top) / 2 }]

# ------------------------------------------------------------------------------
# Trunk track
# ------------------------------------------------------------------------------
# The grid's M5 to M8 via stacks fill M6 across the width of every M8 strap,
# and a trunk laid over them dips to M4 under each M5 stripe, 4 vias a dip.
# The trunk runs along the middle of the free M6 gap between the two M8
# straps nearest the band middle.
set straps {}
foreach net [$block getNets] {
  if { [$net getSigType] ni {POWER GROUND} } {
    continue
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if { [$sbox isVia] || [[$sbox getTechLayer] getName] != "M8" } {
        continue
      }
      if { [$sbox xMax] - [$sbox xMin] > [$sbox yMax] - [$sbox yMin] } {
        lappend straps [list [um [$sbox yMin]] [um [$sbox yMax]]]
      }
    }
  }
}
set straps [lsort -unique -real -index 0 $straps]
set trunk_y {}
foreach lower [lrange $straps 0 end-1] upper [lrange $straps 1 end] {
  set middle [expr { ([lindex $lower 1] + [lindex $upper 0]) / 2 }]
  if { [lindex $upper 0] > [lindex $lower 1]
       && ($trunk_y == {} || abs($middle - $band_middle) < abs($trunk_y - $band_middle)) } {
    set trunk_y $middle
  }
}
if { $trunk_y == {} } {
  utl::error FLW 868 "H-tree: no M8 straps found to set the trunk track by."
}

# ------------------------------------------------------------------------------
# Partition taps
# ------------------------------------------------------------------------------
# A tap stands off the partition edge that carries the clock pin, by
# tap_offset, clear of the partition's 1.08 um row halo.
set tap_offset 3.0
set taps {}
foreach entry $partitions {
  lassign $entry name iterm
  set box [[$iterm getInst] getBBox]
  lassign [center_of [$iterm getBBox]] x y
  set edges [list \
    [expr { abs($y - [um [$box yMin]]) }] [list $x [expr { $y - $tap_offset }]] \
    [expr { abs($y - [um [$box yMax]]) }] [list $x [expr { $y + $tap_offset }]] \
    [expr { abs($x - [um [$box xMin]]) }] [list [expr { $x - $tap_offset }] $y] \
    [expr { abs($x - [um [$box xMax]]) }] [list [expr { $x + $tap_offset }] $y]]
  set nearest [lindex [lsort -real -stride 2 -index 0 $edges] 1]
  lappend taps [list [string map {u_ {}} $name] $nearest [list $iterm]]
}

# ------------------------------------------------------------------------------
# H geometry
# ------------------------------------------------------------------------------
# The slices stand in two columns, each with a north and a south clock pin,
# and the H center lies midway between the columns on the trunk track. The
# branches stand at equal distances west and east of it, where the wires from
# branch to partition tap come out most nearly equal, so that the merge's
# longer way is shared out over the slices' legs.
set columns {}
foreach tap $taps {
  dict lappend columns [format %.1f [lindex $tap 1 0]] [lindex $tap 0]
}
set leg_columns {}
dict for {x names} $columns {
  if { [llength $names] == 2 } {
    lappend leg_columns $x
  }
}
if { [llength $leg_columns] != 2 } {
  utl::error FLW 862 "H-tree: slice columns at x = $leg_columns, two expected."
}
set center_x [expr { ([lindex $leg_columns 0] + [lindex $leg_columns 1]) / 2 }]

proc leg_lengths { taps center_x center_y distance } {
  set lengths {}
  foreach tap $taps {
    lassign [lindex $tap 1] x y
    set branch_x [expr { $x < $center_x ? $center_x - $distance : $center_x + $distance }]
    lappend lengths [expr { abs($x - $branch_x) + abs($y - $center_y) }]
  }
  return $lengths
}

set branch_distance 0.0
set best_spread inf
for { set distance 0.0 } { $distance < $center_x - $west_edge } { set distance [expr { $distance + 0.5 }] } {
  set lengths [leg_lengths $taps $center_x $trunk_y $distance]
  set spread [expr { [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] }]
  if { $spread < $best_spread - 0.01 } {
    set best_spread $spread
    set branch_distance $distance
  }
}
set lengths [leg_lengths $taps $center_x $trunk_y $branch_distance]
set leg [expr { [tcl::mathop::+ {*}$lengths] / [llength $lengths] }]
set west_branch_x [expr { $center_x - $branch_distance }]
set east_branch_x [expr { $center_x + $branch_distance }]

# ------------------------------------------------------------------------------
# Station and west column taps
# ------------------------------------------------------------------------------
# The top's flops go by location to the west column or to the band west or
# east of the H center. A group's tap stands one leg from its branch along
# the trunk track, towards the group's centroid, so that its input wire
# matches the partition taps'. The local tree covers the rest of the way,
# and its padding after the tree takes up the difference.
set groups [dict create west_column {} stations_west {} stations_east {}]
foreach iterm $sinks {
  lassign [center_of [[$iterm getInst] getBBox]] x y
  if { $x < $west_edge } {
    dict lappend groups west_column $iterm
  } elseif { $x < $center_x } {
    dict lappend groups stations_west $iterm
  } else {
    dict lappend groups stations_east $iterm
  }
}
dict for {name members} $groups {
  if { [llength $members] == 0 } {
    utl::error FLW 863 "H-tree: no flops in group $name."
  }
  set sum_x 0.0
  foreach iterm $members {
    set sum_x [expr { $sum_x + [lindex [center_of [[$iterm getInst] getBBox]] 0] }]
  }
  set centroid_x [expr { $sum_x / [llength $members] }]
  set branch_x [expr { $centroid_x < $center_x ? $west_branch_x : $east_branch_x }]
  set x [expr { $centroid_x < $branch_x ? $branch_x - $leg : $branch_x + $leg }]
  lappend taps [list $name [list $x $trunk_y] $members]
}

# ------------------------------------------------------------------------------
# Buffers
# ------------------------------------------------------------------------------
# Every tap sits exactly four buffers from the clk pin: root, center, branch
# and tap.
proc add_buffer { name cell x y } {
  make_instance $name $cell
  place_inst -name $name -location [list $x $y] -status PLACED
  return [[ord::get_db_block] findInst $name]
}

proc drive { driver net_name loads } {
  set net [odb::dbNet_create [ord::get_db_block] $net_name]
  $net setSigType CLOCK
  [$driver findITerm Y] connect $net
  foreach load $loads {
    $load disconnect
    $load connect $net
  }
  return $net
}

set root   [add_buffer htree_root   $trunk_cell [expr { $pin_x + 1.0 }] $trunk_y]
set center [add_buffer htree_center $trunk_cell $center_x $trunk_y]
set branch_west [add_buffer htree_branch_west $trunk_cell $west_branch_x $trunk_y]
set branch_east [add_buffer htree_branch_east $trunk_cell $east_branch_x $trunk_y]

# Every tap drives one small load. A partition's clock pin is the root of its
# own tree, and each group of top flops gets a local root of the same cell
# behind its tap, which also takes the latency padding after the tree.
set west_taps {}
set east_taps {}
set local_nets {}
foreach tap $taps {
  lassign $tap name location loads
  lassign $location x y
  set tap_inst [add_buffer htree_tap_$name $tap_cell $x $y]
  if { [dict exists $groups $name] } {
    set local_root [add_buffer htree_local_$name $tap_cell $x $y]
    drive $local_root clk_local_$name $loads
    lappend local_nets clk_local_$name
    set loads [list [$local_root findITerm A]]
  }
  drive $tap_inst clk_tap_$name $loads
  if { $x < $center_x } {
    lappend west_taps [$tap_inst findITerm A]
  } else {
    lappend east_taps [$tap_inst findITerm A]
  }
}
if { [llength $west_taps] != [llength $east_taps] } {
  utl::error FLW 864 "H-tree: [llength $west_taps] taps west and [llength $east_taps] east of the center."
}

set trunk_nets [list \
  [drive $branch_west clk_htree_west $west_taps] \
  [drive $branch_east clk_htree_east $east_taps] \
  [drive $center clk_htree_center [list [$branch_west findITerm A] [$branch_east findITerm A]]] \
  [drive $root clk_htree_root [list [$center findITerm A]]]]
[$root findITerm A] connect $clock_net

# ------------------------------------------------------------------------------
# Legal places and keeping
# ------------------------------------------------------------------------------
detailed_placement
foreach inst [$block getInsts] {
  if { [string match htree_* [$inst getName]] } {
    $inst setPlacementStatus FIRM
    set_dont_touch [get_cells [$inst getName]]
  }
}
foreach net $trunk_nets {
  set_dont_touch [get_nets [$net getName]]
}

# ------------------------------------------------------------------------------
# Trunk routing rule
# ------------------------------------------------------------------------------
# Double spacing on M6 and M7, at the least width: the layers' width tables
# have no double width, and the router writes such wires back as taper. The
# global route hook keeps the trunk on those layers.
create_ndr -name htree_trunk -spacing {M6:M7 *2}
foreach net $trunk_nets {
  assign_ndr -ndr htree_trunk -net [$net getName]
}

# ------------------------------------------------------------------------------
# Nets for the tree builder
# ------------------------------------------------------------------------------
# CTS_ARGS must list exactly the local roots and pclk, or the builder
# rebuffers the trunk or leaves a group without a tree.
set listed {}
set position [lsearch -exact $::env(CTS_ARGS) -clk_nets]
if { $position >= 0 } {
  set listed [lindex $::env(CTS_ARGS) [expr { $position + 1 }]]
}
set expected [concat $local_nets pclk]
if { [lsort $listed] != [lsort $expected] } {
  utl::error FLW 865 "H-tree: CTS_ARGS lists -clk_nets {$listed}, the tree needs {$expected}."
}

# The platform prices clock wires at 51 ohm/um, where M5 has 19.
set_wire_rc -clock -layer M5

utl::info FLW 866 [format "H-tree: band %.2f to %.2f um, trunk at y %.2f, center at x %.2f, branches at x %.2f and %.2f, legs %.1f um (%.1f um apart), %d taps." \
  $band_bottom $band_top $trunk_y $center_x $west_branch_x $east_branch_x $leg $best_spread [llength $taps]]
foreach tap $taps {
  utl::info FLW 867 [format "H-tree: tap %-14s at %7.2f %7.2f, %4d loads." \
    [lindex $tap 0] {*}[lindex $tap 1] [llength [lindex $tap 2]]]
}

# The tree's buffers need their supplies.
global_connect
