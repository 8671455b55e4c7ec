# The port budgets of the constraints refer to the register nearest the mean clock arrival only once the trees are
# declared built. Without this the port paths would be timed from an ideal clock edge.
set ::clock_tree_built 1
source [file join [file dirname [info script]] layout_session.tcl]

# setup at SS, hold at FF
switch -- $corner {
  slow {
    set delay max
    set check setup
  }
  fast {
    set delay min
    set check hold
  }
  default {
    fail_to_run "corner $corner is neither slow nor fast"
  }
}

# excerpts of the mode: label and path groups, each taken as the worst of its groups
set lane_groups {}
for {set n 0} {$n < 16} {incr n} {
  lappend lane_groups rxclk_$n
}
if {$mode eq "func" && $check eq "setup"} {
  set excerpts [list [list core_clk core_clk] [list "rxclk_0 to rxclk_15" $lane_groups] [list hclk hclk]]
} elseif {$mode eq "shift" && $check eq "setup"} {
  set excerpts [list [list scan_clk scan_clk]]
} elseif {$mode in {func shift}} {
  set excerpts [list [list "all clocks" {}]]
} else {
  fail_to_run "mode $mode is neither func nor shift"
}

proc worst_path_end {groups} {
  global delay check
  if {[llength $groups] == 0} {
    set ends [find_timing_paths -path_delay $delay -group_path_count 1]
  } else {
    foreach group $groups {
      if {[llength [get_clocks -quiet $group]] == 0} {
        fail_to_run "clock $group is not defined by $::env(CHECK_SDC)"
      }
    }
    set ends [find_timing_paths -path_delay $delay -path_group $groups -group_path_count 1]
  }
  set worst ""
  foreach end $ends {
    set slack [$end slack]
    if {![string is double -strict $slack] || abs($slack) > 1e-3} {
      continue
    }
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack [$end path_group]]
    }
  }
  if {$worst eq ""} {
    fail_to_run "no constrained $check path in [expr {[llength $groups] ? $groups : {any path group}}]"
  }
  return $worst
}

# The full report gives each clock network as one line. Of the launch side only the first and the last pin
# are kept, and the capture side is kept up to the required time.
proc trimmed_report {group expected_slack} {
  global delay check
  with_output_to_variable text {
    report_checks -path_delay $delay -path_group $group -group_path_count 1 -format full -digits 1
  }
  set lines {}
  set launch_pins {}
  set side launch
  set networks 0
  set slack ""
  foreach line [split $text "\n"] {
    if {[string trim $line] eq "" || [regexp {^-+$} $line] || [regexp {^\s*Delay\s+Time} $line]} {
      continue
    }
    if {[regexp {clock network delay \(propagated\)} $line]} {
      incr networks
    }
    set pin [expr {[regexp {^\s*(-?[0-9.]+\s+)?-?[0-9.]+ [v^] } $line] && ![regexp {external delay} $line]}]
    switch -- $side {
      launch {
        if {$pin} {
          lappend launch_pins $line
          continue
        }
        if {[regexp {data arrival time} $line]} {
          if {[llength $launch_pins] == 0} {
            fail_to_run "the $check path of $group has no data path"
          }
          lappend lines [lindex $launch_pins 0]
          if {[llength $launch_pins] > 2} {
            set omitted [expr {[llength $launch_pins] - 2}]
            lappend lines [format "%14s(%d %s left out)" "" $omitted [expr {$omitted == 1 ? "pin" : "pins"}]]
          }
          if {[llength $launch_pins] > 1} {
            lappend lines [lindex $launch_pins end]
          }
          lappend lines $line ""
          set side capture
          continue
        }
      }
      capture {
        if {[regexp {data required time} $line]} {
          set side sum
        }
      }
      sum {
        if {[regexp {^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $line -> slack]} {
          lappend lines $line
        }
        continue
      }
    }
    lappend lines $line
    if {[regexp {^Path Type:} $line]} {
      lappend lines ""
    }
  }
  if {$networks != 2 || $slack eq ""} {
    fail_to_run "the $check path report of $group cannot be read (clock networks $networks, slack '$slack')"
  }
  if {abs($slack - $expected_slack * 1e12) > 0.1} {
    fail_to_run "the $check path report of $group gives slack $slack, not [expr {$expected_slack * 1e12}]"
  }
  return $lines
}

set sections {}
set rows {}
foreach excerpt $excerpts {
  lassign $excerpt label groups
  lassign [worst_path_end $groups] slack group
  set lines [trimmed_report $group $slack]
  lappend rows [list $label $group [format %.1f [expr {$slack * 1e12}]]]
  lappend sections [list "Worst $check path of $label (path group $group)" $lines]
}

# report
set report [open $::env(CHECK_REPORT) w]
puts $report "Worst $check paths, mode $mode, corner $corner, times in ps"
puts $report ""
puts $report "These slacks come from the layout session and can differ from those of the sign-off timing by a few ps."
puts $report ""
set line "| %-19s | %-10s | %10s |"
puts $report [format $line clocks "path group" "slack (ps)"]
foreach row $rows {
  puts $report [format $line {*}$row]
}
foreach section $sections {
  lassign $section title lines
  puts $report ""
  puts $report $title
  puts $report ""
  foreach text $lines {
    puts $report $text
  }
}
close $report

set channel [open $::env(CHECK_REPORT)]
puts [read $channel]
close $channel
exit 0
