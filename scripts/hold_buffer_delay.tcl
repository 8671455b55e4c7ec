# Delay of each hold buffer that the hold buffer table names, in one mode at one corner, for the estimate of the
# buffers that the routed layout does not need. Runs in a layout session.
set ::clock_tree_built 1
source [file join [file dirname [info script]] layout_session.tcl]

set table [open $::env(HOLD_TABLE)]
gets $table header
set columns [split $header \t]
set buffer_column [lsearch -exact $columns buffer]
if {$buffer_column < 0} {
  fail_to_run "$::env(HOLD_TABLE) has no buffer column"
}

proc arrival {pin edge} {
  set value [get_property $pin arrival_min_$edge]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    return ""
  }
  return $value
}

set report [open $::env(CHECK_REPORT) w]
puts $report [join {buffer mode corner delay_ps} \t]
while {[gets $table line] >= 0} {
  set name [lindex [split $line \t] $buffer_column]
  set input [get_pins -quiet $name/A]
  set output [get_pins -quiet $name/Y]
  if {[llength $input] != 1 || [llength $output] != 1} {
    fail_to_run "hold buffer $name is not in the layout"
  }
  # the lesser of the rising and falling delays, where the mode times the buffer at all
  set delays {}
  foreach edge {rise fall} {
    set from [arrival $input $edge]
    set to [arrival $output $edge]
    if {$from ne "" && $to ne ""} {
      lappend delays [expr {$to - $from}]
    }
  }
  set delay [expr {[llength $delays] ? [format %.1f [tcl::mathfunc::min {*}$delays]] : ""}]
  puts $report [join [list $name $mode $corner $delay] \t]
}
close $table
close $report
