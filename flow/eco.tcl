source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_0_start.odb eco_0_start.sdc
set_thread_count $::env(NUM_CORES)
source $::env(FASTROUTE_TCL)
source $::env(IBUF_FLOW)/shift_mode.tcl
set_propagated_clock [all_clocks]

set db [ord::get_db]
set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)
set summary [open $reports/eco_summary.txt w]

# start state, for the check that no start cell moves
array set start_place {}
foreach inst [$block getInsts] {
  set start_place([$inst getName]) [list [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus] \
                                      [$inst isDoNotTouch]]
}
array set start_master {}
foreach inst [$block getInsts] {
  set start_master([$inst getName]) [[$inst getMaster] getName]
}
array set start_net {}
foreach net [$block getNets] {
  set start_net([$net getName]) [$net isDoNotTouch]
}

remove_fillers
global_route -start_incremental

proc signal_pin {iterm} {
  return [expr {[$iterm getSigType] ni {POWER GROUND}}]
}

# nets whose pins change lose their wires before the incremental route
array set touched {}
proc touch {net} {
  if {$net ne "NULL"} {
    set ::touched([$net getName]) 1
  }
}

# cones of the patch
set old_data {}
source $::env(ECO_CONES)
foreach inst $eco_new_insts {
  foreach iterm [$inst getITerms] {
    if {[signal_pin $iterm]} {
      touch [$iterm getNet]
    }
  }
}
puts $summary "cells of the cones: [llength $eco_new_insts]"
foreach {name net} $eco_old_data {
  touch $net
}

# dead gates behind the changed registers, swept back to registers, macros and ports
proc dead {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isCore]} {
    return 0
  }
  if {[regexp {^(SDF|DFF|ICG|DHL|DLL|TIE|TAP)} [$master getName]]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
      if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
        return 0
      }
    }
  }
  return 1
}

proc sweep {front} {
  set block [ord::get_db_block]
  while {[llength $front] > 0} {
    set next {}
    foreach net_name [lsort -unique $front] {
      set net [$block findNet $net_name]
      if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
        continue
      }
      set driver ""
      set loads 0
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        } else {
          incr loads
        }
      }
      if {$loads > 0 || $driver eq "" || ![dead $driver]} {
        continue
      }
      foreach iterm [$driver getITerms] {
        set input [$iterm getNet]
        if {$input ne "NULL" && [$iterm isInputSignal]} {
          lappend next [$input getName]
          touch $input
        }
      }
      lappend ::swept "[$driver getName] [[$driver getMaster] getName]"
      odb::dbInst_destroy $driver
      if {[llength [$net getITerms]] == 0} {
        unset -nocomplain ::touched($net_name)
        odb::dbNet_destroy $net
      }
    }
    set front $next
  }
}

set swept {}
set front {}
foreach {name net} $eco_old_data {
  lappend front [$net getName]
}
sweep $front

# Registers that the patch removes lose their data input first, so that the sweep takes the logic that only they
# read. They then leave their scan chain, which closes over them, and their clock leaf. The chain's next element
# must by then be their only load.
set front {}
foreach inst $eco_removed_regs {
  set iterm [$inst findITerm D]
  set net [$iterm getNet]
  touch $net
  lappend front [$net getName]
  $iterm disconnect
}
sweep $front

foreach inst $eco_removed_regs {
  set name [$inst getName]
  set chain_net [[$inst findITerm QN] getNet]
  set successor ""
  foreach iterm [$chain_net getITerms] {
    set other [$iterm getInst]
    if {$other eq $inst} {
      continue
    }
    if {[[$iterm getMTerm] getName] eq "SI" || [string match scan_lockup_* [$other getName]] ||
        [string match scan_out_buffer_* [$other getName]]} {
      set successor $iterm
    } else {
      error "eco: removed register $name still drives [$other getName]"
    }
  }
  if {$successor eq ""} {
    error "eco: removed register $name has no successor in its chain"
  }
  set chain_in [[$inst findITerm SI] getNet]
  $successor disconnect
  $successor connect $chain_in
  touch $chain_in
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![signal_pin $iterm]} {
      continue
    }
    touch $net
    $iterm disconnect
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      unset -nocomplain ::touched([$net getName])
      odb::dbNet_destroy $net
    }
  }
  puts $summary "removed register $name [[$inst getMaster] getName], chain closed over it"
  odb::dbInst_destroy $inst
}
puts $summary "cells swept: [llength $swept]"
foreach line $swept {
  puts $summary "  swept $line"
}

# first places of the new cells, each at the mean of the placed pins it connects, repeated so that places
# spread from the cone's start registers inwards
proc pin_place {iterm} {
  set inst [$iterm getInst]
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

array set placed_new {}
for {set round 0} {$round < 12} {incr round} {
  foreach inst $eco_new_insts {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![signal_pin $iterm] || [[$iterm getMTerm] getName] in {CLK SE SI}} {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst} {
          continue
        }
        if {[info exists start_place([$other_inst getName])] || [info exists placed_new([$other_inst getName])]} {
          lassign [pin_place $other] x y
          incr sum_x $x
          incr sum_y $y
          incr count
        }
      }
    }
    if {$count > 0} {
      $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
      $inst setPlacementStatus PLACED
      set placed_new([$inst getName]) 1
    }
  }
}
foreach inst $eco_new_insts {
  if {![info exists placed_new([$inst getName])]} {
    error "eco: no placed neighbour for [$inst getName]"
  }
}

# New flops join the leaf of their clock tree that clocks the nearest register of the same clock, and the scan
# chain right after that register, with its scan enable.
proc tree_sinks {net} {
  set sinks {}
  set front [list $net]
  set seen {}
  while {[llength $front] > 0} {
    set next {}
    foreach current $front {
      foreach iterm [$current getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV|HB)} $master]} {
          set output [[$inst findITerm Y] getNet]
          if {$output ne "NULL" && [lsearch -exact $seen $output] < 0} {
            lappend seen $output
            lappend next $output
          }
        } elseif {[regexp {^SDF} $master] && [[$iterm getMTerm] getName] eq "CLK"} {
          lappend sinks $inst
        }
      }
    }
    set front $next
  }
  return $sinks
}

proc tree_root {net} {
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
}

proc distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# A leaf takes at most ECO_LEAF_FLOPS of one ECO's flops (0 for no bound, as in release 1.1), and with a bound each
# new flop moves beside the register whose leaf it joins. A stub of 20 um to a flop in the cones' cluster raised a
# leaf's clock slew by 8 ps at SS, and seven flops on one leaf by 12 ps. The data wires to the flop lengthen instead,
# and the repair below follows them.
array set tree_cache {}
array set leaf_taken {}
set leaf_bound $::env(ECO_LEAF_FLOPS)
foreach entry $eco_new_regs {
  lassign $entry inst reference_name
  set reference [eco_find_inst $reference_name]
  set root [tree_root [[$reference findITerm CLK] getNet]]
  if {![info exists tree_cache([$root getName])]} {
    set tree_cache([$root getName]) [tree_sinks $root]
  }
  set candidates {}
  foreach sink $tree_cache([$root getName]) {
    if {[info exists start_place([$sink getName])]} {
      lappend candidates [list [distance $inst $sink] $sink]
    }
  }

  # scan: after the nearest chain register, before whatever its output fed in the chain
  set nearest ""
  foreach candidate [lsort -integer -index 0 $candidates] {
    lassign $candidate best sink
    set sink_leaf [[[$sink findITerm CLK] getNet] getName]
    if {$leaf_bound > 0 && [info exists leaf_taken($sink_leaf)] && $leaf_taken($sink_leaf) >= $leaf_bound} {
      continue
    }
    set chain_net [[$sink findITerm QN] getNet]
    set successor ""
    foreach iterm [$chain_net getITerms] {
      set pin [[$iterm getMTerm] getName]
      set other [$iterm getInst]
      if {$pin eq "SI" || [string match scan_lockup_* [$other getName]] || [string match scan_out_buffer_* [$other getName]]} {
        set successor $iterm
      }
    }
    if {$successor ne ""} {
      set nearest $sink
      break
    }
  }
  if {$nearest eq ""} {
    error "eco: no chain register on the clock tree of [$inst getName]"
  }
  set leaf [[$nearest findITerm CLK] getNet]
  incr leaf_taken([$leaf getName])
  if {$leaf_bound > 0} {
    $inst setLocation {*}[$nearest getLocation]
  }
  [$inst findITerm CLK] connect $leaf
  touch $leaf
  $successor disconnect
  $successor connect [[$inst findITerm QN] getNet]
  [$inst findITerm SI] connect $chain_net
  [$inst findITerm SE] connect [[$nearest findITerm SE] getNet]
  foreach pin {SI SE QN} {
    touch [[$inst findITerm $pin] getNet]
  }
  puts $summary "flop [$inst getName]: clock [$leaf getName] from [$nearest getName] ([expr {$best / 1000.0}] um), scan after it"
}

# legal places for the new cells only
proc hold_start_cells {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[info exists ::start_place([$inst getName])] && [$inst isPlaced]} {
      $inst setPlacementStatus LOCKED
    }
  }
}
proc release_start_cells {} {
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[info exists ::start_place($name)]} {
      $inst setPlacementStatus [lindex $::start_place($name) 2]
    }
  }
}

set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
hold_start_cells
detailed_placement
release_start_cells
foreach inst $eco_new_insts {
  foreach iterm [$inst getITerms] {
    if {[signal_pin $iterm]} {
      touch [$iterm getNet]
    }
  }
}
orfs_write_db $::env(RESULTS_DIR)/eco_1_place.odb

# global routes of the touched nets, then timing on them
proc destroy_touched_wires {} {
  foreach name [array names ::touched] {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
      unset ::touched($name)
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}
destroy_touched_wires
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
estimate_parasitics -global_routing
puts $summary "before repair: setup [format %.1f [worst_slack -max]] ps, hold [format %.1f [worst_slack -min]] ps"

# Repair touches only the new cells and the nets that changed: every other cell and net is held.
proc hold_start {flag} {
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[info exists ::start_place($name)]} {
      $inst setDoNotTouch [expr {$flag || [lindex $::start_place($name) 3]}]
    }
  }
  foreach net [[ord::get_db_block] getNets] {
    set name [$net getName]
    if {[info exists ::start_net($name)]} {
      $net setDoNotTouch [expr {($flag && ![info exists ::touched($name)]) || $::start_net($name)}]
    }
  }
}
global_route -start_incremental
hold_start 1
hold_start_cells
set_dont_use $::env(DONT_USE_CELLS)
repair_design_helper
# New paths are repaired to a setup margin of their own, so that they do not become the block's worst.
repair_timing_helper -setup -setup_margin $::env(ECO_SETUP_MARGIN)
repair_timing_helper -hold
hold_start 0
foreach inst [$block getInsts] {
  if {![info exists start_place([$inst getName])]} {
    foreach iterm [$inst getITerms] {
      if {[signal_pin $iterm]} {
        touch [$iterm getNet]
      }
    }
  }
}
detailed_placement
release_start_cells
destroy_touched_wires
global_route -end_incremental -congestion_report_file $reports/eco_congestion_repair.rpt
estimate_parasitics -global_routing
puts $summary "after repair: setup [format %.1f [worst_slack -max]] ps, hold [format %.1f [worst_slack -min]] ps"
set eco_endpoints {}
foreach inst [concat $eco_changed_regs [lmap entry $eco_new_regs {lindex $entry 0}]] {
  lappend eco_endpoints [get_pins -of_objects [get_cells [$inst getName]] -filter "name == D"]
}
report_checks -to $eco_endpoints -path_delay max -group_path_count 3 -fields {slew cap fanout} > $reports/eco_paths_setup.rpt
report_checks -to $eco_endpoints -path_delay min -group_path_count 3 > $reports/eco_paths_hold.rpt
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists start_master($name)] && $start_master($name) ne [[$inst getMaster] getName]} {
    incr resized
  }
}
puts $summary "start cells resized: $resized"
orfs_write_db $::env(RESULTS_DIR)/eco_2_repair.odb

# detailed routing of the touched nets, with antenna repair
set route_args [list -output_drc $reports/eco_route_drc.rpt -output_maze $::env(RESULTS_DIR)/eco_maze.log -verbose 1]
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
detailed_route {*}$route_args
for {set round 0} {$round < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {incr round} {
  if {[check_antennas] == 0} {
    break
  }
  repair_antennas
  detailed_route {*}$route_args
}
orfs_write_db $::env(RESULTS_DIR)/eco_3_route.odb

# filler cells and supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# every start cell in its place
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists start_place($name)] && ![string match FILLER* [[$inst getMaster] getName]]} {
    if {[$inst getLocation] ne [lindex $start_place($name) 0] || [$inst getOrient] ne [lindex $start_place($name) 1]} {
      incr moved
      puts $summary "  moved $name"
    }
  }
}
puts $summary "start cells moved: $moved"
puts $summary "nets with changed pins: [array size touched]"
close $summary
if {$moved > 0} {
  error "eco: $moved start cells moved"
}

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
