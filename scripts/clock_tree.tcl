source [file join [file dirname [info script]] layout_session.tcl]

set skew_limit $::env(CHECK_SKEW_LIMIT)
set insertion_limit $::env(CHECK_INSERTION_LIMIT)
set block [ord::get_db_block]

# domains of the mode
if {$mode eq "func"} {
  set clocks {core_clk}
  for {set n 0} {$n < 16} {incr n} {
    lappend clocks rxclk_$n
  }
  lappend clocks hclk
} elseif {$mode eq "shift"} {
  set clocks {scan_clk}
} else {
  fail_to_run "mode $mode is neither func nor shift"
}

# Insertion is the late rising arrival at each clock pin, from the clock's source port, so it carries the
# late derate of the constraints. Skew is the spread of those same arrivals over the domain.
proc rise_arrival {pin} {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    fail_to_run "no rising clock arrival at [get_full_name $pin] ($arrival)"
  }
  return $arrival
}

set rows {}
set misses 0
set counted {}
foreach clock_name $clocks {
  set clock [get_clocks -quiet $clock_name]
  if {[llength $clock] == 0} {
    fail_to_run "clock $clock_name is not defined by $::env(CHECK_SDC)"
  }

  set registers 0
  set macros 0
  set earliest ""
  set latest ""
  set macro_latest ""
  foreach pin [all_registers -clock_pins -clock $clock] {
    set arrival [rise_arrival $pin]
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    lappend counted [get_full_name $pin]
    if {$inst ne "NULL" && [[$inst getMaster] isBlock]} {
      incr macros
      if {$macro_latest eq "" || $arrival > $macro_latest} {
        set macro_latest $arrival
      }
      continue
    }
    incr registers
    if {$earliest eq "" || $arrival < [lindex $earliest 0]} {
      set earliest [list $arrival [get_full_name $pin]]
    }
    if {$latest eq "" || $arrival > [lindex $latest 0]} {
      set latest [list $arrival [get_full_name $pin]]
    }
  }

  if {$registers == 0} {
    lappend rows [list $clock_name 0 - - - - "no registers found"]
    incr misses
    continue
  }
  set skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]
  set verdict pass
  if {$skew > $skew_limit || [lindex $latest 0] > $insertion_limit} {
    set verdict miss
    incr misses
  }
  set macro_column -
  if {$macros > 0} {
    set macro_column [format "%d, latest %.1f" $macros $macro_latest]
  }
  lappend rows [list $clock_name $registers [format %.1f [lindex $earliest 0]] [format %.1f [lindex $latest 0]] \
                  [format %.1f $skew] $macro_column $verdict [lindex $latest 1]]
}

# every register must sit in one of the mode's domains
set unclocked {}
set counted_names [lsort -unique $counted]
foreach pin [all_registers -clock_pins] {
  if {[lsearch -sorted $counted_names [get_full_name $pin]] < 0} {
    lappend unclocked [get_full_name $pin]
  }
}

# report
set report [open $::env(CHECK_REPORT) w]
puts $report "Clock tree, mode $mode, corner $corner, limits $skew_limit ps skew and $insertion_limit ps insertion"
puts $report ""
puts $report [format "| %-9s | %9s | %13s | %11s | %9s | %-22s | %-6s | %s |" clock registers "earliest (ps)" \
                "latest (ps)" "skew (ps)" "macro clock pins" result "latest pin"]
foreach row $rows {
  puts $report [format "| %-9s | %9s | %13s | %11s | %9s | %-22s | %-6s | %s |" {*}$row]
}
if {[llength $unclocked] > 0} {
  puts $report ""
  puts $report "[llength $unclocked] register clock pins have no clock of this mode, for example [lindex $unclocked 0]"
  incr misses
}
if {$misses > 0} {
  set verdict "clock tree: $misses misses in mode $mode at corner $corner"
} else {
  set verdict "clock tree: every domain within its limits in mode $mode at corner $corner"
}
puts $report ""
puts $report $verdict
close $report

set channel [open $::env(CHECK_REPORT)]
puts [read $channel]
close $channel
exit [expr {$misses > 0}]
