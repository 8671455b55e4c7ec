set block [ord::get_db_block]

# core mux free to move again
[$block findInst u_core_clock_mux.u_mux] setPlacementStatus PLACED

source $::env(IBUF_FLOW)/clock_nets.tcl

# Each macro clock pin gets a buffer of its own beside it, fed from the branch of its tree whose arrival, with
# the wire to the buffer and the buffer itself, clocks the macro 10 ps before the mean of its registers. A macro
# clock pin counts in its domain's skew and insertion like a register, so the lead stays well inside the domain's
# spread, and the hold time of the macro inputs is left to the hold repair.
set macro_buffer [[ord::get_db] findMaster BUFx6f_ASAP7_75t_SL]
set ::macro_lead 10.0
set buffer_delay 38.0
set ::wire_delay 0.25

# target arrival at a macro clock driver's input under a root, and the root's branches
proc macro_target {root_name} {
  set block [ord::get_db_block]
  if {![info exists ::branches($root_name)]} {
    set ::branches($root_name) [tree_nets [$block findNet $root_name]]
    set total 0.0
    set leaves 0
    foreach branch $::branches($root_name) {
      if {[lindex $branch 4] > 0} {
        set total [expr {$total + [lindex $branch 3]}]
        incr leaves
      }
    }
    set ::targets($root_name) [expr {$total / max(1, $leaves) - $::macro_lead}]
  }
  return $::targets($root_name)
}

# The branch for a driver of delay DELAY at (x, y): branches within 40 um first, so that no stub slows a branch,
# then within 80 um and so on.
proc macro_branch {root_name x y delay what} {
  set target [macro_target $root_name]
  set best ""
  for {set reach 40.0} {$best eq "" && $reach < 1000.0} {set reach [expr {2 * $reach}]} {
    foreach branch $::branches($root_name) {
      lassign $branch net driver_x driver_y arrival
      set distance [ord::dbu_to_microns [expr {abs($driver_x - $x) + abs($driver_y - $y)}]]
      set expected [expr {$arrival + $::wire_delay * $distance + $delay}]
      if {$distance <= $reach && ($best eq "" || abs($expected - $target) < abs([lindex $best 1] - $target))} {
        set best [list $net $expected $distance]
      }
    }
  }
  # a branch further out, up to CTS_MACRO_REACH, where the nearest ones miss the target by more than 15 ps
  if {$best ne "" && abs([lindex $best 1] - $target) > 15.0} {
    foreach branch $::branches($root_name) {
      lassign $branch net driver_x driver_y arrival
      set distance [ord::dbu_to_microns [expr {abs($driver_x - $x) + abs($driver_y - $y)}]]
      set expected [expr {$arrival + $::wire_delay * $distance + $delay}]
      if {$distance <= $::env(CTS_MACRO_REACH) && abs($expected - $target) < abs([lindex $best 1] - $target)} {
        set best [list $net $expected $distance]
      }
    }
  }
  if {$best eq ""} {
    utl::error FLW 920 "no branch of the tree under $root_name for $what"
  }
  return [list {*}$best $target]
}

set count 0
foreach entry $::macro_clock_pins {
  lassign $entry inst pin root_name
  set iterm [$inst findITerm $pin]
  lassign [$iterm getAvgXY] found x y
  set best [macro_branch $root_name $x $y $buffer_delay "[$inst getName]/$pin"]
  set target [lindex $best 3]

  # the buffer stands just outside the macro's halo, level with the pin
  set box [$inst getBBox]
  set outside [ord::microns_to_dbu 1.62]
  set side [expr {$x < ([$box xMin] + [$box xMax]) / 2 ? -$outside - [$macro_buffer getWidth] : $outside}]
  set buffer [odb::dbInst_create $block $macro_buffer macro_clock_buffer_$count]
  [$buffer findITerm A] connect [lindex $best 0]
  set net [odb::dbNet_create $block macro_clock_$count]
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation [expr {$x + $side}] $y
  $buffer setPlacementStatus PLACED
  puts [format "clock tree: %s/%s from %s, expected at %.1f ps for %.1f, %.1f um away" [$inst getName] $pin \
          [[lindex $best 0] getName] [lindex $best 1] $target [lindex $best 2]]
  incr count
}

# A macro clock gate stands where a buffer would, beside its macros' clock pins (between them for a bank's two
# macros, whose pins face one channel), and takes its clock from a branch chosen the same way. A macro clock pin
# loads 25 fF, so the gate is the strongest one: a three-fold gate gave a bank's two pins 141 ps of slew and took
# 95 ps. The eight-fold gate takes about 36 ps for one pin and 48 ps for two.
set gate_master [[ord::get_db] findMaster ICGx8DC_ASAP7_75t_SL]
foreach entry $::macro_clock_gates {
  lassign $entry gate root_name
  set xs {}
  set ys {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lassign [$iterm getAvgXY] found x y
      lappend xs $x
      lappend ys $y
      set macro [$iterm getInst]
    }
  }
  set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
  set gate_delay [expr {[llength $xs] > 1 ? 48.0 : 36.0}]
  set best [macro_branch $root_name $x $y $gate_delay [$gate getName]]
  $gate swapMaster $gate_master
  [$gate findITerm CLK] connect [lindex $best 0]
  if {[llength $xs] == 1} {
    set box [$macro getBBox]
    set outside [ord::microns_to_dbu 1.62]
    set x [expr {$x < ([$box xMin] + [$box xMax]) / 2 ? $x - $outside - [$gate_master getWidth] : $x + $outside}]
  }
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  puts [format "clock tree: gate %s from %s, expected at %.1f ps for %.1f, %.1f um away" [$gate getName] \
          [[lindex $best 0] getName] [lindex $best 1] [lindex $best 3] [lindex $best 2]]
}
detailed_placement

source $::env(IBUF_FLOW)/scan_clock.tcl
global_connect

# Port budgets count from the mean clock arrival, which the constraints can read only once the tree
# exists, so they are read again here and timing is repaired after that.
set ::clock_tree_built 1
read_sdc $::env(IBUF_SDC)
estimate_parasitics -placement
report_clock_skew -digits 1

# late gated branches
source $::env(IBUF_FLOW)/gate_taps.tcl
estimate_parasitics -placement
report_clock_skew -digits 1

# macro clock drivers on their measured delays
source $::env(IBUF_FLOW)/macro_taps.tcl

# scan chains in leaf order
source $::env(IBUF_FLOW)/scan_restitch.tcl
estimate_parasitics -placement

# Hold repair may use the delay cells that the platform bars, because one of them stands for several buffers on
# the scan chain hops and the tester's lane inputs, where most of the hold repair lies.
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]

# Hold is repaired here without margin, which the repair on global routes adds where the wires are nearer
# their final form. CTS_REPAIR_HOLD = 0 leaves hold to the repairs on global and routed wires.
if {$::env(CTS_REPAIR_HOLD)} {
  repair_timing_helper -hold_margin 0
} else {
  repair_timing_helper -setup
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
