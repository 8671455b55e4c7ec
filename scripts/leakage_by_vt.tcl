proc fail_to_run {message} {
  puts stderr "leakage by vt: cannot run: $message"
  exit 2
}

proc value_or {values key default} {
  if {[dict exists $values $key]} {
    return [dict get $values $key]
  }
  return $default
}

# inputs from the environment, with one list of Liberty files for the power corner (SS) and one for the typical
# corner (TT), where a missing one ends the session with status 2
foreach name {CHECK_LEFS CHECK_DEF CHECK_REPORT} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    fail_to_run "$name is not set"
  }
}
set corners {SS TT}
set inputs [list CHECK_LEFS CHECK_DEF]
foreach corner $corners {
  if {![info exists ::env(CHECK_LIBS_$corner)] || [string trim $::env(CHECK_LIBS_$corner)] eq ""} {
    fail_to_run "corner $corner has no Liberty files (CHECK_LIBS_$corner)"
  }
  lappend inputs CHECK_LIBS_$corner
}
set sdc ""
if {[info exists ::env(CHECK_SDC)] && [string trim $::env(CHECK_SDC)] ne ""} {
  set sdc $::env(CHECK_SDC)
  lappend inputs CHECK_SDC
}
foreach name $inputs {
  foreach file $::env($name) {
    if {![file readable $file]} {
      fail_to_run "$name names $file, which cannot be read"
    }
  }
}

define_corners {*}$corners
foreach corner $corners {
  foreach file $::env(CHECK_LIBS_$corner) {
    read_liberty -corner $corner $file
  }
}
foreach file $::env(CHECK_LEFS) {
  read_lef $file
}
read_def $::env(CHECK_DEF)
# The constraints hold the test controls at their functional values, which sets the states that leakage depends on.
if {$sdc ne ""} {
  read_sdc $sdc
}

# cells that each corner's files define
foreach corner $corners {
  set files [lmap file $::env(CHECK_LIBS_$corner) {file normalize $file}]
  set defined($corner) [dict create]
  foreach cell [get_lib_cells */*] {
    if {[file normalize [get_property [get_property $cell library] filename]] in $files} {
      dict set defined($corner) [get_name $cell] 1
    }
  }
}

# Standard cells with a logic function are summed by threshold, as the share of SLVT is counted. Fill, tap and decap
# cells and macros are left out.
set flavours {R RVT L LVT SL SLVT SRAM SRAM}
set counts [dict create]
set areas [dict create]
set left_out 0
set summed {}
foreach inst [get_cells *] {
  set master [get_property $inst ref_name]
  if {[regexp {^(FILLER|FILLERxp5|TAPCELL|DECAP)} $master]
      || ![regexp {_ASAP7_75t_(R|L|SL|SRAM)$} $master -> suffix]} {
    incr left_out
    continue
  }
  set flavour [dict get $flavours $suffix]
  foreach corner $corners {
    if {![dict exists $defined($corner) $master]} {
      fail_to_run "[get_full_name $inst] ($master) has no Liberty at corner $corner"
    }
  }
  if {![info exists cell_area($master)]} {
    set cell_area($master) [get_property [get_property $inst liberty_cell] area]
  }
  dict incr counts $flavour
  dict set areas $flavour [expr {[value_or $areas $flavour 0.0] + $cell_area($master)}]
  lappend summed [list $inst $flavour]
}
if {[llength $summed] == 0} {
  fail_to_run "$::env(CHECK_DEF) holds no standard cell with a logic function"
}

foreach corner $corners {
  set scene [sta::find_scene $corner]
  set leakage($corner) [dict create]
  foreach item $summed {
    lassign $item inst flavour
    set power [lindex [sta::instance_power $inst $scene] 2]
    dict set leakage($corner) $flavour [expr {[value_or $leakage($corner) $flavour 0.0] + $power}]
  }
  dict for {flavour power} $leakage($corner) {
    if {$power <= 0.0} {
      fail_to_run "the [dict get $counts $flavour] $flavour cells have no leakage at corner $corner"
    }
  }
}

# report
set total_count [tcl::mathop::+ {*}[dict values $counts]]
set total_area [tcl::mathop::+ {*}[dict values $areas]]
set lines [list "Leakage by threshold in $::env(CHECK_DEF), corners [join $corners {, }]" ""]
lappend lines "Standard cells with a logic function are counted. Left out: $left_out fill, tap and decap cells and macros."
lappend lines ""
set header "| threshold | cells  | share (%) | area (um2) | share (%) |"
set rule "|-----------|--------|-----------|------------|-----------|"
foreach corner $corners {
  append header [format " %-16s |" "leakage $corner (mW)"]
  append rule "------------------|"
}
lappend lines $header $rule
foreach flavour {RVT LVT SLVT SRAM total} {
  if {$flavour eq "total"} {
    set count $total_count
    set area $total_area
  } elseif {[dict exists $counts $flavour] || $flavour in {LVT SLVT}} {
    set count [value_or $counts $flavour 0]
    set area [value_or $areas $flavour 0.0]
  } else {
    continue
  }
  set row [format "| %-9s | %6d | %9.2f | %10.1f | %9.2f |" $flavour $count [expr {100.0 * $count / $total_count}] \
             $area [expr {100.0 * $area / $total_area}]]
  foreach corner $corners {
    if {$flavour eq "total"} {
      set power [tcl::mathop::+ {*}[dict values $leakage($corner)]]
    } else {
      set power [value_or $leakage($corner) $flavour 0.0]
    }
    append row [format " %16.4f |" [expr {$power * 1e3}]]
  }
  lappend lines $row
}
set slvt_count [value_or $counts SLVT 0]
set slvt_area [value_or $areas SLVT 0.0]
lappend lines "" [format "leakage by vt: SLVT %.2f%% of %d cells, %.2f%% of %.1f um2" \
                    [expr {100.0 * $slvt_count / $total_count}] $total_count \
                    [expr {100.0 * $slvt_area / $total_area}] $total_area]

set report [open $::env(CHECK_REPORT) w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]
