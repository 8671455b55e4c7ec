source [file join [file dirname [info script]] layout_session.tcl]

set spread_limit $::env(CHECK_SPREAD_LIMIT)
set delay_limit $::env(CHECK_LAUNCH_LIMIT)
set lanes 16
set least_bits 7

# Each bus is found by the names of its registers. A capture bit is paired with the launch register
# in its fan-in, so the pairing follows the wiring and not the bit numbers.
proc bus_bits {launch_pattern capture_pattern} {
  set launch_cells [get_cells -quiet $launch_pattern]
  set launch_names {}
  foreach cell $launch_cells {
    lappend launch_names [get_full_name $cell]
  }
  set bits {}
  foreach cell [get_cells -quiet $capture_pattern] {
    set data_pin [get_pins -quiet -of_objects $cell -filter "lib_pin_name == D"]
    if {[llength $data_pin] != 1} {
      fail_to_run "[get_full_name $cell] has no D pin"
    }
    set sources {}
    foreach start [get_fanin -to $data_pin -startpoints_only -flat] {
      set start_cell [get_cells -quiet -of_objects $start]
      if {[llength $start_cell] == 1 && [lsearch -exact $launch_names [get_full_name $start_cell]] >= 0} {
        lappend sources $start
      }
    }
    if {[llength $sources] != 1} {
      fail_to_run "[get_full_name $data_pin] is fed by [llength $sources] registers of $launch_pattern"
    }
    lappend bits [list [lindex $sources 0] $data_pin]
  }
  return $bits
}

# Arrival at a capture D pin is the launch clock arrival plus the late data path from the launch clock pin.
# The path's own arrivals may leave out the clock latency or add an edge offset, depending on its constraint,
# so only their differences are used, on top of the arrival that the timing graph gives the launch output.
proc bit_timing {clock_pin data_pin} {
  set clock_arrival [get_property $clock_pin arrival_max_rise]
  if {![string is double -strict $clock_arrival] || abs($clock_arrival) > 1e6} {
    fail_to_run "no clock arrival at [get_full_name $clock_pin]"
  }
  set ends [find_timing_paths -from $clock_pin -to $data_pin -path_delay max -unconstrained]
  if {[llength $ends] != 1} {
    fail_to_run "no path from [get_full_name $clock_pin] to [get_full_name $data_pin]"
  }
  # The path is read whole before the next query, since that query may free it.
  set last [[lindex $ends 0] path]
  set first [$last start_path]
  set start_pin [$first pin]
  set start_edge [$first edge]
  set path_delay [expr {([$last arrival] - [$first arrival]) * 1e12}]

  switch -- $start_edge {
    ^ { set property arrival_max_rise }
    v { set property arrival_max_fall }
    default { fail_to_run "cannot read the transition at [get_full_name $start_pin]" }
  }
  set start_arrival [get_property $start_pin $property]
  if {![string is double -strict $start_arrival] || abs($start_arrival) > 1e6} {
    fail_to_run "no arrival at [get_full_name $start_pin]"
  }
  set arrival [expr {$start_arrival + $path_delay}]
  return [list $arrival [expr {$arrival - $clock_arrival}]]
}

set buses {}
for {set n 0} {$n < $lanes} {incr n} {
  set lane "g_lane\[$n\].u_lane"
  lappend buses [list "g_lane\[$n\] write_gray" "$lane.u_write.write_gray\[*" "$lane.u_read.u_write_gray_sync.stage\[0\]*"]
  lappend buses [list "g_lane\[$n\] read_gray" "$lane.u_read.read_gray\[*" "$lane.u_write.u_read_gray_sync.stage\[0\]*"]
}

set rows {}
set misses 0
set found 0
foreach bus $buses {
  lassign $bus label launch_pattern capture_pattern
  set bits [bus_bits $launch_pattern $capture_pattern]
  if {[llength $bits] < $least_bits} {
    lappend rows [list $label [llength $bits] - - - - "too few bits"]
    incr misses
    continue
  }
  incr found

  set arrivals {}
  set delays {}
  foreach bit $bits {
    lassign [bit_timing {*}$bit] arrival delay
    lappend arrivals $arrival
    lappend delays $delay
  }
  set arrivals [lsort -real $arrivals]
  set spread [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]
  set longest [lindex [lsort -real $delays] end]
  set verdict pass
  if {$spread > $spread_limit || $longest > $delay_limit} {
    set verdict miss
    incr misses
  }
  lappend rows [list $label [llength $bits] [format %.1f [lindex $arrivals 0]] [format %.1f [lindex $arrivals end]] \
                  [format %.1f $spread] [format %.1f $longest] $verdict]
}

# report
set report [open $::env(CHECK_REPORT) w]
puts $report "Gray pointer buses, mode $mode, corner $corner, limits $spread_limit ps spread and $delay_limit ps launch to capture"
puts $report ""
set line "| %-21s | %4s | %21s | %19s | %11s | %22s | %-6s |"
puts $report [format $line bus bits "earliest arrival (ps)" "latest arrival (ps)" "spread (ps)" \
                "launch to capture (ps)" result]
foreach row $rows {
  puts $report [format $line {*}$row]
}
if {$found < [llength $buses]} {
  puts $report ""
  puts $report "only $found of [llength $buses] buses were found with $least_bits bits or more"
}
if {$misses > 0} {
  set verdict "gray buses: $misses misses at corner $corner"
} else {
  set verdict "gray buses: all [llength $buses] within their limits at corner $corner"
}
puts $report ""
puts $report $verdict
close $report

set channel [open $::env(CHECK_REPORT)]
puts [read $channel]
close $channel
exit [expr {$misses > 0}]
