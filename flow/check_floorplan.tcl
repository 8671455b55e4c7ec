source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
set block [ord::get_db_block]

# Misses that the project already lists stand as pending, under the key check_floorplan.NAME, and a listed
# key whose check passes is itself a fault, so that the list stays true.
set pending {}
set pending_file $::env(IBUF_ROOT)/signoff/pending
if {[file exists $pending_file]} {
  set channel [open $pending_file]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^check_floorplan\.([a-z_]+)\s} "$line " -> name]} {
      lappend pending $name
    }
  }
  close $channel
}

set failures 0
set report [open $::env(REPORTS_DIR)/3_check_floorplan.txt w]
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
  set line [format "%-7s %-22s %s" $word $name $detail]
  puts $line
  puts $report $line
}
proc microns {value} {
  return [ord::dbu_to_microns $value]
}

# targets of the floorplan and the scan plan
set target_utilization 62.0
set target_aspect 1.5
set target_chains 32
# about 900 flops a chain, read as at most 10% over
set target_chain_limit 990
set side_layers {M4 M6}
set south_layers {M5}

# outline, and utilization from the floorplan record
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]
set core_width [microns [$core dx]]
set core_height [microns [$core dy]]
verdict outline [expr {abs($die_width / $die_height - $target_aspect) < 0.005}] \
  [format "die %.2f x %.2f um, %.3f:1" $die_width $die_height [expr {$die_width / $die_height}]]

set record_file $::env(REPORTS_DIR)/2_floorplan_size.txt
if {[file exists $record_file]} {
  set record_channel [open $record_file]
  set record [read $record_channel]
  close $record_channel
  set sized [expr {100.0 * ([dict get $record cell_area] + [dict get $record macro_area]) / ($core_width * $core_height)}]
  # With release 1.0's die kept, that die was sized at 62% for the frozen netlist, and a smaller netlist starts
  # below it.
  if {[info exists ::env(FLOORPLAN_DIE_HEIGHT)] && $::env(FLOORPLAN_DIE_HEIGHT) ne ""} {
    verdict floorplan_utilization [expr {$sized < $target_utilization + 0.5 && abs($die_height - $::env(FLOORPLAN_DIE_HEIGHT)) < 0.001}] \
      [format "%.2f%% of release 1.0's core from the synthesized cells and macros, die height %.2f um" $sized $die_height]
  } else {
    verdict floorplan_utilization [expr {abs($sized - $target_utilization) < 0.5}] \
      [format "%.2f%% of the core from the synthesized cells and macros" $sized]
  }
} else {
  verdict floorplan_utilization 0 "no record of the floorplan step"
}

set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {![string match FILLER* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set placed_utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
verdict placed_utilization [expr {$placed_utilization < 75.0}] [format "%.2f%% after placement" $placed_utilization]

# macro count, orientation by role, fixing, track grid, halos and cut rows
set orientation_faults {}
set halo_faults {}
set grid_faults {}
set expected_orientation {u_store.u_macro R0 u_cell_bank.u_low MY u_cell_bank.u_high R0 u_link_ram.u_macro MY}
foreach inst $macros {
  set name [$inst getName]
  set wanted ""
  foreach {suffix orientation} $expected_orientation {
    if {[string match *$suffix $name]} {
      set wanted $orientation
    }
  }
  if {$wanted eq "" || [$inst getOrient] ne $wanted || ![$inst isFixed]} {
    lappend orientation_faults "$name [$inst getOrient]"
  }
  set halo [$inst getHalo]
  if {$halo == "NULL" || [microns [$halo xMin]] < 1.0 || [microns [$halo yMin]] < 1.0} {
    lappend halo_faults $name
  }
  set y [microns [[$inst getBBox] yMin]]
  if {abs($y / 2.16 - round($y / 2.16)) > 1e-6} {
    lappend grid_faults $name
  }
}
verdict macros [expr {[llength $macros] == 28}] "[llength $macros] macros"
verdict macro_orientation [expr {[llength $orientation_faults] == 0}] [lrange $orientation_faults 0 3]
verdict macro_halos [expr {[llength $halo_faults] == 0}] [lrange $halo_faults 0 3]
verdict macro_track_grid [expr {[llength $grid_faults] == 0}] [lrange $grid_faults 0 3]

set row_faults 0
set keep_x [ord::microns_to_dbu [expr {$::env(MACRO_ROWS_HALO_X) - 0.01}]]
set keep_y [ord::microns_to_dbu [expr {$::env(MACRO_ROWS_HALO_Y) - 0.01}]]
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach inst $macros {
    set macro [$inst getBBox]
    if {[$box xMin] < [$macro xMax] + $keep_x && [$box xMax] > [$macro xMin] - $keep_x &&
        [$box yMin] < [$macro yMax] + $keep_y && [$box yMax] > [$macro yMin] - $keep_y} {
      incr row_faults
    }
  }
}
verdict macro_keepout [expr {$row_faults == 0 && $::env(MACRO_ROWS_HALO_X) >= 1.0}] \
  "$row_faults rows inside a macro halo of $::env(MACRO_ROWS_HALO_X) um"

set mouths 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    incr mouths
  }
}
verdict channel_blockages [expr {$mouths == 4}] "$mouths soft blockages at the bank channel mouths"

# pin sides and layers, lane order and pause beside its port
set die_left [$die xMin]
set die_right [$die xMax]
set die_bottom [$die yMin]
set pin_faults {}
set lane_y {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    lappend pin_faults "$name unplaced"
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  if {[$box xMin] == $die_left} {
    set side west
  } elseif {[$box xMax] == $die_right} {
    set side east
  } elseif {[$box yMin] == $die_bottom} {
    set side south
  } else {
    set side north
  }
  if {[regexp {^(rx_data|rx_valid|rxclk|lane_rst_n|pause_req|pause_quanta)} $name]} {
    set wanted west
  } elseif {[string match m_axis_* $name]} {
    set wanted east
  } else {
    set wanted south
  }
  set layers [expr {$wanted eq "south" ? $south_layers : $side_layers}]
  if {$side ne $wanted || $layer ni $layers} {
    lappend pin_faults "$name $side $layer"
  }
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[regexp {^rx_data\\?\[([0-9]+)\\?\]} $name -> bit]} {
    dict lappend lane_y [expr {$bit / 66}] $y
  } elseif {[regexp {^(rx_valid|rxclk|lane_rst_n)\\?\[([0-9]+)\\?\]} $name -> bus lane]} {
    dict lappend lane_y $lane $y
  } elseif {[regexp {^pause_(req|quanta)\\?\[([0-9]+)\\?\]} $name -> bus bit]} {
    dict lappend pause_y [expr {$bus eq "req" ? $bit : $bit / 16}] $y
  }
}
verdict pin_sides_layers [expr {[llength $pin_faults] == 0}] "[llength $pin_faults] faults [lrange $pin_faults 0 3]"

set order_faults {}
for {set lane 0} {$lane < 15} {incr lane} {
  set next [expr {$lane + 1}]
  if {[tcl::mathfunc::min {*}[dict get $lane_y $lane]] <= [tcl::mathfunc::max {*}[dict get $lane_y $next]]} {
    lappend order_faults "lane $lane over $next"
  }
}
for {set port 0} {$port < 4} {incr port} {
  set low [tcl::mathfunc::min {*}[dict get $pause_y $port]]
  set high [tcl::mathfunc::max {*}[dict get $pause_y $port]]
  if {$high >= [tcl::mathfunc::min {*}[dict get $lane_y [expr {4 * $port + 3}]]] ||
      ($port < 3 && $low <= [tcl::mathfunc::max {*}[dict get $lane_y [expr {4 * $port + 4}]]])} {
    lappend order_faults "pause $port"
  }
}
verdict lane_order [expr {[llength $order_faults] == 0}] [lrange $order_faults 0 3]

# routing layers of the flow against the locked limits
set limits_channel [open $::env(IBUF_ROOT)/signoff/dalkeith_ibuf.limits.toml]
set limits [read $limits_channel]
close $limits_channel
regexp {top_layer\s*=\s*"(M[0-9])"} $limits -> top_layer
regexp {top_supply_layer\s*=\s*"(M[0-9])"} $limits -> top_supply_layer
set supply_layers {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        set supply_layers [lsort -unique [concat $supply_layers [[$box getTechLayer] getName]]]
      }
    }
  }
}
verdict routing_layers [expr {$::env(MIN_ROUTING_LAYER) eq "M2" && $::env(MAX_ROUTING_LAYER) eq $top_layer}] \
  "signals $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER), limit $top_layer"
verdict supply_layers [expr {[lindex $supply_layers end] eq $top_supply_layer && "M8" in $supply_layers}] \
  "supply wires on $supply_layers, limit $top_supply_layer"

# scan chains traced from each scan input to its output
proc clock_root {net} {
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return [$net getName]
    }
    set master_name [[$driver getMaster] getName]
    if {[regexp {clock_mux\.} [$driver getName]]} {
      return [regsub {\.u_[a-z_]+$} [$driver getName] ""]
    } elseif {[regexp {^ICG} $master_name]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master_name]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return [$driver getName]
    }
  }
}

# The next scan element after a net, looked for through the buffers and inverter pairs that repair may have
# put in between.
proc scan_next {net out_net} {
  set front [list $net]
  for {set depth 0} {$depth < 10 && [llength $front] > 0} {incr depth} {
    set buffers {}
    foreach net $front {
      if {$net eq $out_net} {
        return out
      }
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SI" || ($pin eq "D" && [string match scan_lockup_* [$inst getName]])} {
          return $iterm
        }
        if {$pin eq "A" && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
          lappend buffers [[$inst findITerm Y] getNet]
        }
      }
    }
    set front $buffers
  }
  return ""
}

set scan_total 0
foreach inst [$block getInsts] {
  if {[regexp {^SDF[HL]x} [[$inst getMaster] getName]]} {
    incr scan_total
  }
}
set chain_faults {}
set lengths {}
set stitched 0
for {set chain 0} {$chain < $target_chains} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set length 0
  set root ""
  set crossing 0
  set last ""
  set reached 0
  while {1} {
    set next [scan_next $net $out_net]
    if {$next eq "out"} {
      set reached 1
      break
    } elseif {$next eq ""} {
      break
    }
    set inst [$next getInst]
    if {[[$next getMTerm] getName] eq "D"} {
      set crossing 1
      set net [[$inst findITerm Q] getNet]
      continue
    }
    set this_root [clock_root [[$inst findITerm CLK] getNet]]
    if {$root ne "" && $this_root ne $root && !$crossing} {
      lappend chain_faults "chain $chain crosses into $this_root without a lockup"
    }
    set root $this_root
    set crossing 0
    set last [$inst getName]
    incr length
    set net [[$inst findITerm QN] getNet]
  }
  if {!$reached} {
    lappend chain_faults "chain $chain does not reach scan_out"
  }
  if {[regexp {sync\.stage\\?\[0\\?\]} $last]} {
    lappend chain_faults "chain $chain ends on a synchronizer's first stage"
  }
  lappend lengths $length
  incr stitched $length
}
verdict scan_chains [expr {[llength $chain_faults] == 0 && $::env(SCAN_CHAINS) == $target_chains}] \
  "$::env(SCAN_CHAINS) chains set, $target_chains traced [lrange $chain_faults 0 2]"
verdict scan_lengths [expr {[tcl::mathfunc::max {*}$lengths] <= $target_chain_limit && $stitched == $scan_total}] \
  "longest [tcl::mathfunc::max {*}$lengths], shortest [tcl::mathfunc::min {*}$lengths], $stitched of $scan_total scan flops"

close $report
if {$failures > 0} {
  puts "check_floorplan: $failures checks failed"
  exit 1
}
puts "check_floorplan: all checks passed"
