# Hold slack at each endpoint that the hold buffer table names, in one mode at one corner, for the table of
# buffers by class. Runs in a layout session whose constraints see the tree as built.
set ::clock_tree_built 1
source [file join [file dirname [info script]] layout_session.tcl]

set table [open $::env(HOLD_TABLE)]
gets $table header
set columns [split $header \t]
set endpoint_column [lsearch -exact $columns endpoint]
if {$endpoint_column < 0} {
  fail_to_run "$::env(HOLD_TABLE) has no endpoint column"
}
set endpoints {}
while {[gets $table line] >= 0} {
  set endpoint [lindex [split $line \t] $endpoint_column]
  if {![info exists seen($endpoint)]} {
    set seen($endpoint) 1
    lappend endpoints $endpoint
  }
}
close $table

set report [open $::env(CHECK_REPORT) w]
puts $report [join {endpoint mode corner hold_slack_ps} \t]
foreach endpoint $endpoints {
  if {[string first / $endpoint] < 0} {
    set object [get_ports -quiet $endpoint]
  } else {
    set object [get_pins -quiet $endpoint]
  }
  if {[llength $object] != 1} {
    fail_to_run "endpoint $endpoint is not in the layout"
  }
  set slack [get_property $object slack_min]
  if {![string is double -strict $slack]} {
    fail_to_run "no hold slack at $endpoint"
  }
  # an endpoint that the mode leaves untimed reports a huge slack, written as empty
  if {abs($slack) > 1e6} {
    set slack ""
  } else {
    set slack [format %.1f $slack]
  }
  puts $report [join [list $endpoint $mode $corner $slack] \t]
}
close $report
