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

# Insertion is the late arrival of the active edge at each clock pin, from the clock's source port, so it carries
# the late derate of the constraints. A flop and a macro take the rising edge. A latch takes the edge that opens
# it, which for the lockup latches is the falling one, and at the slow corner the scan clock legs pass that edge
# about 25 ps after the rising one.
set ::active_edges [dict create]
proc active_edge {pin} {
  set cell [get_cells -of_objects $pin]
  set master [get_property $cell ref_name]
  if {[dict exists $::active_edges $master]} {
    return [dict get $::active_edges $master]
  }
  set lib_cell [get_lib_cells -quiet -of_objects $cell]
  set edge ""
  if {[llength $lib_cell] > 0} {
    foreach arc_set [$lib_cell timing_arc_sets] {
      if {[[$arc_set from] name] ne [get_property $pin lib_pin_name] || \
            [lsearch -exact {"Reg Clk to Q" "Latch En to Q"} [$arc_set role]] < 0} {
        continue
      }
      set edge [[lindex [$arc_set timing_arcs] 0] from_edge_name]
      break
    }
  }
  if {$edge eq ""} {
    if {[llength $lib_cell] == 0 || ![[[ord::get_db_block] findInst [get_full_name $cell]] getMaster] isBlock]} {
      fail_to_run "no clock-to-output arc on [get_full_name $pin] ($master)"
    }
    set edge rise
  }
  dict set ::active_edges $master $edge
  return $edge
}

# Late and early arrival of the active edge, a falling one counted from the clock's falling edge. Skew is judged
# on the late arrivals and again on the arrivals midway between early and late, which spread wider where a pin's
# early path is much faster, as the sign-off's clock figure takes them.
proc active_arrival {pin clock} {
  set edge [active_edge $pin]
  set arrivals {}
  foreach side {max min} {
    set arrival [get_property $pin arrival_${side}_$edge]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      fail_to_run "no [expr {$edge eq "rise" ? "rising" : "falling"}] clock arrival at [get_full_name $pin] ($arrival)"
    }
    if {$edge eq "fall"} {
      set arrival [expr {$arrival - [lindex [$clock waveform] 1] / [sta::unit_scale time]}]
    }
    lappend arrivals $arrival
  }
  if {$edge eq "fall"} {
    incr ::falling_pins
  }
  return $arrivals
}
set ::falling_pins 0

# Slew is the worse of the late rise and fall at the clock pin. A pin without a computed slew stops the
# check, since a zero would pass for a sharp edge.
proc clock_slew {pin} {
  set slew [get_property $pin slew_max]
  if {![string is double -strict $slew] || $slew <= 0.0 || $slew > 1e6} {
    fail_to_run "no slew at [get_full_name $pin] ($slew)"
  }
  return $slew
}

# Macro clock pins by clock. A macro whose model has no timing check on a clock pin (the lane stores' write
# clocks) is not found among the registers, so the pins are taken from the layout.
set macro_pins [dict create]
foreach clock_name $clocks {
  dict set macro_pins $clock_name {}
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] == "NULL" || ![regexp {clk$} [[$iterm getMTerm] getName]]} {
      continue
    }
    set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
    if {[llength $pin] == 0} {
      fail_to_run "macro clock pin [$inst getName]/[[$iterm getMTerm] getName] is not in the timing graph"
    }
    foreach clock [get_property $pin clocks] {
      set clock_name [get_name $clock]
      if {[dict exists $macro_pins $clock_name]} {
        dict lappend macro_pins $clock_name $pin
      }
    }
  }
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
  set macro_earliest ""
  set macro_latest ""
  set worst_slew 0.0
  set slew_sum 0.0
  set middle_earliest ""
  set middle_latest ""
  foreach pin [concat [all_registers -clock_pins -clock $clock] [dict get $macro_pins $clock_name]] {
    if {[lsearch -exact $counted [get_full_name $pin]] >= 0} {
      continue
    }
    lassign [active_arrival $pin $clock] arrival early
    set middle [expr {($arrival + $early) / 2.0}]
    if {$middle_earliest eq "" || $middle < $middle_earliest} {
      set middle_earliest $middle
    }
    if {$middle_latest eq "" || $middle > $middle_latest} {
      set middle_latest $middle
    }
    set slew [clock_slew $pin]
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    lappend counted [get_full_name $pin]
    if {$inst ne "NULL" && [[$inst getMaster] isBlock]} {
      incr macros
      if {$macro_earliest eq "" || $arrival < $macro_earliest} {
        set macro_earliest $arrival
      }
      if {$macro_latest eq "" || $arrival > $macro_latest} {
        set macro_latest $arrival
      }
    } else {
      incr registers
    }
    set slew_sum [expr {$slew_sum + $slew}]
    if {$slew > $worst_slew} {
      set worst_slew $slew
    }
    if {$earliest eq "" || $arrival < [lindex $earliest 0]} {
      set earliest [list $arrival [get_full_name $pin]]
    }
    if {$latest eq "" || $arrival > [lindex $latest 0]} {
      set latest [list $arrival [get_full_name $pin]]
    }
  }

  if {$registers == 0} {
    lappend rows [list $clock_name 0 - - - - - - - "no registers found" - -]
    incr misses
    continue
  }

  # macro clock pins count in the domain like any register
  set skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]
  set middle_skew [expr {$middle_latest - $middle_earliest}]
  set verdict pass
  if {$skew > $skew_limit || $middle_skew > $skew_limit || [lindex $latest 0] > $insertion_limit} {
    set verdict miss
    incr misses
  }
  set macro_column -
  if {$macros > 0} {
    set macro_column [format "%d, %.1f to %.1f" $macros $macro_earliest $macro_latest]
  }
  lappend rows [list $clock_name $registers [format %.1f [lindex $earliest 0]] [format %.1f [lindex $latest 0]] \
                  [format %.1f $skew] [format %.1f $middle_skew] [format %.1f $worst_slew] [format %.1f [expr {$slew_sum / ($registers + $macros)}]] \
                  $macro_column $verdict [lindex $earliest 1] [lindex $latest 1]]
}

# every register must sit in one of the mode's domains, but for the spare flops, whose clock pins are tied
set unclocked {}
set counted_names [lsort -unique $counted]
foreach pin [all_registers -clock_pins] {
  if {[lsearch -sorted $counted_names [get_full_name $pin]] < 0 && ![string match spare_* [get_full_name $pin]]} {
    lappend unclocked [get_full_name $pin]
  }
}

# report
set report [open $::env(CHECK_REPORT) w]
puts $report "Clock tree, mode $mode, corner $corner, limits $skew_limit ps skew and $insertion_limit ps insertion"
puts $report ""
set line "| %-9s | %9s | %13s | %11s | %9s | %16s | %16s | %15s | %-24s | %-6s | %s | %s |"
puts $report [format $line clock registers "earliest (ps)" "latest (ps)" "skew (ps)" "midway skew (ps)" "worst slew (ps)" \
                "mean slew (ps)" "macro clock pins (ps)" result "earliest pin" "latest pin"]
foreach row $rows {
  puts $report [format $line {*}$row]
}
puts $report ""
puts $report "Latch clock pins are taken at their opening edge, the falling one at $::falling_pins pins."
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
