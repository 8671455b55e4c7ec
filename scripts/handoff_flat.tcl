proc fail_to_run {message} {
  puts stderr "cannot run: $message"
  exit 2
}

foreach name {HANDOFF_LIBS HANDOFF_NETLIST HANDOFF_SPEF HANDOFF_SDC HANDOFF_MODE HANDOFF_CORNER HANDOFF_REPORT} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    fail_to_run "$name is not set"
  }
}
foreach file [list {*}$::env(HANDOFF_LIBS) $::env(HANDOFF_NETLIST) $::env(HANDOFF_SPEF) $::env(HANDOFF_SDC)] {
  if {![file readable $file]} {
    fail_to_run "$file cannot be read"
  }
}

# the block flat, from the netlist, parasitics and constraints of the hand-off
foreach library $::env(HANDOFF_LIBS) {
  read_liberty $library
}
read_verilog $::env(HANDOFF_NETLIST)
link_design dalkeith_ibuf
read_spef $::env(HANDOFF_SPEF)

# the sign-off constraints take their port budgets from the built trees, the hand-off SDC holds them as numbers
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)

if {abs([sta::unit_scale time] / 1e-12 - 1.0) > 1e-6} {
  fail_to_run "the libraries do not give time in ps"
}

# A few ports of each interface. In shift mode the egress data is left out, and so are the chains that begin or
# end behind a clock gate, because OpenSTA passes no rising edge through a clock gate whose SE is held high and
# leaves those flops untimed (the sign-off timer times them). Which chains those are follows the stitch order of
# the layout, so the two chains compared are the first two whose scan input and scan output both have timed paths,
# late and early; fewer than two stops the check.
set compared [dict create \
  func {rx_data[0] rx_data[700] rx_data[1055] rx_valid[9] hsel haddr[0] hwdata[0] hrdata[0] hreadyout
        m_axis_tready m_axis_tvalid m_axis_tdata[0] m_axis_tdata[511] m_axis_tdest[4] pause_req[0] pause_quanta[63]} \
  shift {rx_data[0] hwdata[0] m_axis_tready m_axis_tvalid pause_req[3] hrdata[0]}]
set mode $::env(HANDOFF_MODE)
if {![dict exists $compared $mode]} {
  fail_to_run "mode $mode has no ports to compare"
}

# Worst slack of the late or early paths from an input or to an output, with the clock at the path's end.
proc port_slack {port side} {
  set direction [get_property $port direction]
  set through [expr {$direction eq "input" ? "-from" : "-to"}]
  set worst ""
  foreach path_end [find_timing_paths $through $port -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path_end slack]
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_property [get_property $path_end endpoint_clock] full_name]]
    }
  }
  return $worst
}

proc timed_both_ways {port} {
  foreach side {max min} {
    if {[port_slack $port $side] eq ""} {
      return 0
    }
  }
  return 1
}

if {$mode eq "shift"} {
  set chains {}
  set count [llength [get_ports scan_in*]]
  for {set chain 0} {$chain < $count && [llength $chains] < 2} {incr chain} {
    set scan_in [get_ports -quiet "scan_in\[$chain\]"]
    set scan_out [get_ports -quiet "scan_out\[$chain\]"]
    if {[llength $scan_in] == 1 && [llength $scan_out] == 1 && [timed_both_ways $scan_in] && [timed_both_ways $scan_out]} {
      lappend chains $chain
    }
  }
  if {[llength $chains] < 2} {
    fail_to_run "fewer than two of the $count scan chains are timed at both ends in mode shift"
  }
  puts "shift mode compares scan chains [join $chains { and }]"
  foreach chain $chains {
    dict lappend compared shift "scan_in\[$chain\]" "scan_out\[$chain\]"
  }
}

set rows {}
foreach name [dict get $compared $mode] {
  set port [get_ports -quiet $name]
  if {[llength $port] != 1} {
    fail_to_run "the netlist has no port $name"
  }
  foreach side {max min} {
    set worst [port_slack $port $side]
    if {$worst eq ""} {
      fail_to_run "no timed path [expr {$side eq "max" ? "late" : "early"}] at port $name"
    }
    lassign $worst slack clock
    lappend rows [join [list $name [get_property $port direction] $side $clock [format %.2f $slack]] "\t"]
  }
}

set output [open $::env(HANDOFF_REPORT) w]
puts $output [join $rows "\n"]
close $output
puts "flat timing of [llength $rows] port checks in $::env(HANDOFF_REPORT)"
