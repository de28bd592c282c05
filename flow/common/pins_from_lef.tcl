# ==============================================================================
# pins_from_lef.tcl : partition pins where an earlier LEF has them
# ==============================================================================

# The top keeps release 1.1's layout, so each partition's signal pins must
# stand exactly where that release's LEF has them: same layer, same shape.
# Power pins come from the grid and are left out.
set lef_file $::env(PINS_LEF)
set source [open $lef_file]
set pin ""
set use ""
set layer ""
set placed 0
foreach line [split [read $source] "\n"] {
  set words [regexp -all -inline {\S+} $line]
  switch -- [lindex $words 0] {
    PIN {
      set pin [lindex $words 1]
      set use ""
      set layer ""
    }
    USE {
      set use [lindex $words 1]
    }
    LAYER {
      set layer [lindex $words 1]
    }
    RECT {
      if { $pin eq "" || $use in {POWER GROUND} } {
        continue
      }
      lassign [lrange $words 1 4] x1 y1 x2 y2
      place_pin -pin_name $pin -layer $layer \
        -location [list [expr { ($x1 + $x2) / 2.0 }] [expr { ($y1 + $y2) / 2.0 }]] \
        -pin_size [list [expr { $x2 - $x1 }] [expr { $y2 - $y1 }]] -force_to_die_boundary
      incr placed
      set pin ""
    }
    END {
      if { [lindex $words 1] eq $pin } {
        set pin ""
      }
    }
  }
}
close $source
puts "pins_from_lef: $placed pins placed from $lef_file"
