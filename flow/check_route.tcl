source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set block [ord::get_db_block]

# As in the floorplan check, a miss listed in the project's pending file under check_route.NAME stands as
# pending, and a listed key whose check passes fails.
set pending {}
set pending_file $::env(IBUF_ROOT)/signoff/pending
if {[file exists $pending_file]} {
  set channel [open $pending_file]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^check_route\.([a-z_]+)\s} "$line " -> name]} {
      lappend pending $name
    }
  }
  close $channel
}

set failures 0
set report [open $::env(REPORTS_DIR)/5_check_route.txt w]
proc verdict {name pass detail} {
  upvar failures failures report report pending pending
  set listed [expr {$name in $pending}]
  if {$pass && $listed} {
    set word STALE
    incr failures
  } elseif {$pass} {
    set word ok
  } elseif {$listed} {
    set word pending
  } else {
    set word FAIL
    incr failures
  }
  set line [format "%-7s %-16s %s" $word $name $detail]
  puts $line
  puts $report $line
}

# macros fixed inside the core, on the grid and apart
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
set macro_faults {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {![$inst isFixed] || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] ||
      [$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
    lappend macro_faults [$inst getName]
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend macro_faults "[$inst getName] on [$other getName]"
    }
  }
  lappend macros $inst
}
verdict macros [expr {[llength $macros] == 28 && [llength $macro_faults] == 0}] \
  "[llength $macros] macros [lrange $macro_faults 0 3]"

# every supply pin on a supply net
set supply_faults {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      set net [$iterm getNet]
      if {$net == "NULL" || [$net getSigType] ni {POWER GROUND}} {
        lappend supply_faults "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
verdict supplies [expr {[llength $supply_faults] == 0}] "[llength $supply_faults] open [lrange $supply_faults 0 3]"

# signal nets with two or more pins and no wire
set unrouted {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [$net getWire] == "NULL"} {
    lappend unrouted [$net getName]
  }
}
verdict routed_nets [expr {[llength $unrouted] == 0}] "[llength $unrouted] unrouted [lrange $unrouted 0 3]"

# markers that the router left, from its own report
set drc_file $::env(REPORTS_DIR)/5_route_drc.rpt
if {[file exists $drc_file]} {
  set channel [open $drc_file]
  set markers [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
  verdict router_drc [expr {$markers == 0}] "$markers markers in [file tail $drc_file]"
} else {
  verdict router_drc 0 "no router report [file tail $drc_file]"
}

# worst slack of both corners on extracted wires
# Parasitics are written and read back, so that every corner is annotated as in the final report.
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_route.spef
read_spef $::env(RESULTS_DIR)/5_route.spef
set slack_file $::env(REPORTS_DIR)/5_check_route_slack.txt
report_worst_slack -max -digits 1 > $slack_file
report_worst_slack -min -digits 1 >> $slack_file
report_tns -max -digits 1 >> $slack_file
report_tns -min -digits 1 >> $slack_file
foreach scene {slow fast} {
  report_checks -path_delay max -scenes $scene -group_path_count 5 -format end -digits 1 >> $slack_file
  report_checks -path_delay min -scenes $scene -group_path_count 5 -format end -digits 1 >> $slack_file
}
report_checks -path_delay min -group_path_count 3 -fields {fanout capacitance slew} -digits 1 >> $slack_file
set channel [open $slack_file]
set slacks [read $channel]
close $channel
if {[regexp {worst slack max\s+(-?[0-9.]+)} $slacks -> setup] && [regexp {worst slack min\s+(-?[0-9.]+)} $slacks -> hold]} {
  verdict setup_slack [expr {$setup >= 0}] "worst setup slack $setup ps"
  verdict hold_slack [expr {$hold >= 0}] "worst hold slack $hold ps"
} else {
  verdict setup_slack 0 "no slack read from [file tail $slack_file]"
  verdict hold_slack 0 "no slack read from [file tail $slack_file]"
}

close $report
if {$failures > 0} {
  puts "check_route: $failures checks failed"
  exit 1
}
puts "check_route: all checks passed"
