# ==============================================================================
# shift_clocks.tcl : clock periods of a level's shift mode
# ==============================================================================

# usage: tclsh tests/scan/shift_clocks.tcl CONSTRAINTS.sdc

set ::SIGNOFF_MODE shift
set ::env(SIGNOFF_MODE) shift
set constraints [lindex $argv 0]
set found 0

# Timing commands do nothing here. Files that the constraints source only
# define port budget procedures, so they are skipped.
proc unknown {args} { return "" }
rename source tcl_source
proc source {path} {}

proc create_clock {args} {
  set period [lindex $args [expr {[lsearch -exact $args -period] + 1}]]
  set name [lindex $args [expr {[lsearch -exact $args -name] + 1}]]
  if {![string is double -strict $period] || $name eq ""} {
    puts stderr "create_clock without a name or period: $args"
    exit 1
  }
  # periods in ps, as the constraints give them
  puts "clock $name $period"
  incr ::found
}

if {[catch {tcl_source $constraints} message]} {
  puts stderr "$constraints: $message"
  exit 1
}
if {$found == 0} {
  puts stderr "$constraints: no clock in the shift mode"
  exit 1
}
