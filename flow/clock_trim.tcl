# Gated groups of the core tree that routing left outside the domain's window, trimmed on their routed wires.
#
# Each run of the flow leaves a few clock gates' groups 20 to 50 ps off the rest of the tree once routed, late
# where a weak gate drives a long root net and early where a gate sits on a short branch. The placement estimate
# at the tree cannot see them. On wires extracted for the timer, a group whose latest register lies more than
# ::clock_trim_window after the tree's median gets the strongest gate of the kit, and, once its gate is that
# strong, is fed from the branch above its present one, or from a branch within 40 um whose routed arrival keeps
# the group's earliest register inside the window. A group whose earliest register lies more than the window
# before the median gets buffers ahead of its gate, about 14 ps each, as many as keep its latest register inside
# the window. The nets whose pins change are routed again, with every other cell held in place.
#
# ::clock_trim_round names the round and its new cells; ::clock_trim_count tells how many changes it made.
source $::env(IBUF_FLOW)/clock_nets.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set strong_gate [$db findMaster ICGx8DC_ASAP7_75t_SL]
set delay_buffer [$db findMaster BUFx2_ASAP7_75t_SL]
set buffer_delay 14.0

proc trim_arrival {name} {
  set arrival [get_property [get_pins $name] arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    utl::error FLW 960 "no clock arrival at $name"
  }
  return $arrival
}

# registers under a net, through buffers and inverters but not through another gate
proc trim_registers {net} {
  set registers {}
  set front [list $net]
  while {[llength $front] > 0} {
    set next {}
    foreach net $front {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV|CKINV)} $master]} {
          lappend next [[$inst findITerm Y] getNet]
        } elseif {[regexp {^(SDF|DFF)} $master] && [[$iterm getMTerm] getName] eq "CLK"} {
          lappend registers "[$inst getName]/CLK"
        }
      }
    }
    set front $next
  }
  return $registers
}

proc trim_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# the core tree's root above its buffers, and every gate group under it
set mux_net [[[$block findInst u_core_clock_mux.u_mux] findITerm Y] getNet]
set arrivals [lmap pin [trim_registers $mux_net] {trim_arrival $pin}]
set groups {}
foreach gate [$block getInsts] {
  if {![regexp {^ICG} [[$gate getMaster] getName]]} {
    continue
  }
  set pins [trim_registers [[$gate findITerm GCLK] getNet]]
  if {[llength $pins] == 0} {
    continue
  }
  set net [[$gate findITerm CLK] getNet]
  while {1} {
    set driver [trim_driver $net]
    if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} {
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  if {[$net getName] ne [$mux_net getName]} {
    continue
  }
  set times [lmap pin $pins {trim_arrival $pin}]
  lappend arrivals {*}$times
  lappend groups [list $gate [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}
set arrivals [lsort -real $arrivals]
set median [lindex $arrivals [expr {[llength $arrivals] / 2}]]
set tree [tree_nets $mux_net]
set trim_wire_delay 0.25
set low [expr {$median - $::clock_trim_window}]
set high [expr {$median + $::clock_trim_window}]

set count 0
set touched {}
set moved {}
set started 0
foreach group $groups {
  lassign $group gate earliest latest
  if {!$started && ($latest > $high || $earliest < $low)} {
    global_route -start_incremental
    set started 1
  }
  set clock_iterm [$gate findITerm CLK]
  set clock_net [$clock_iterm getNet]
  if {$latest > $high} {
    if {[[$gate getMaster] getName] ne [$strong_gate getName]} {
      puts [format "clock trim: %s, %.1f to %.1f ps against %.1f, gate %s to %s" [$gate getName] $earliest \
              $latest $median [[$gate getMaster] getName] [$strong_gate getName]]
      $gate swapMaster $strong_gate
      lappend moved $gate
      lappend touched $clock_net [[$gate findITerm GCLK] getNet] [[$gate findITerm ENA] getNet] \
        [[$gate findITerm SE] getNet]
      incr count
      continue
    }
    set driver [trim_driver $clock_net]
    if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} {
      puts [format "clock trim: %s, %.1f to %.1f ps against %.1f, left: no branch above" [$gate getName] \
              $earliest $latest $median]
      continue
    }
    set gain [expr {[trim_arrival "[$driver getName]/Y"] - [trim_arrival "[$driver getName]/A"]}]
    set upper [[$driver findITerm A] getNet]
    if {$earliest - $gain < $low} {
      # a branch nearby whose routed arrival, with the wire to the gate, moves the group into the window
      set now [trim_arrival "[$gate getName]/CLK"]
      set wanted [expr {$now - ($latest - $median)}]
      set floor [expr {$now - ($earliest - $low)}]
      lassign [$clock_iterm getAvgXY] found x y
      set best ""
      foreach branch $tree {
        lassign $branch net driver_x driver_y arrival
        set distance [ord::dbu_to_microns [expr {abs($driver_x - $x) + abs($driver_y - $y)}]]
        set expected [expr {$arrival + $trim_wire_delay * $distance}]
        if {$distance <= 40.0 && $expected >= $floor && $expected < $now - 5.0 && \
              ($best eq "" || abs($expected - $wanted) < abs([lindex $best 1] - $wanted))} {
          set best [list $net $expected]
        }
      }
      if {$best eq ""} {
        puts [format "clock trim: %s, %.1f to %.1f ps against %.1f, left: no branch within reach" \
                [$gate getName] $earliest $latest $median]
        continue
      }
      lassign $best upper expected
      set gain [expr {$now - $expected}]
    }
    $clock_iterm disconnect
    $clock_iterm connect $upper
    puts [format "clock trim: %s, %.1f to %.1f ps against %.1f, fed from %s, %.1f ps earlier" [$gate getName] \
            $earliest $latest $median [$upper getName] $gain]
    lappend touched $clock_net $upper
    incr count
  } elseif {$earliest < $low} {
    set buffers [expr {int(min(($median - ($earliest + $latest) / 2.0), ($high - $latest)) / $buffer_delay + 0.5)}]
    if {$buffers < 1} {
      puts [format "clock trim: %s, %.1f to %.1f ps against %.1f, left: no room for a buffer" [$gate getName] \
              $earliest $latest $median]
      continue
    }
    lassign [$gate getLocation] x y
    set net $clock_net
    for {set k 0} {$k < $buffers} {incr k} {
      set buffer [odb::dbInst_create $block $delay_buffer clkbuf_trim_${::clock_trim_round}_$count\_$k]
      set buffer_net [odb::dbNet_create $block clknet_trim_${::clock_trim_round}_$count\_$k]
      $buffer_net setSigType CLOCK
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $buffer_net
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      lappend moved $buffer
      lappend touched $buffer_net
      set net $buffer_net
    }
    $clock_iterm disconnect
    $clock_iterm connect $net
    lappend touched $clock_net
    puts [format "clock trim: %s, %.1f to %.1f ps against %.1f, %d buffers ahead of the gate" [$gate getName] \
            $earliest $latest $median $buffers]
    incr count
  }
}

# Lockup latches open on the falling edge, which the scan clock legs pass about 25 ps after the rising one at the
# slow corner, so in shift mode a lockup can open well after the core tree's latest register. A lockup whose
# falling arrival lies more than the window after the median is fed from the net above its leaf buffer, where
# that keeps it inside the window.
set_mode shift
set falling_edge [expr {[lindex [[get_clocks scan_clk] waveform] 1] / [sta::unit_scale time]}]
set_mode func
foreach latch [$block getInsts] {
  if {![string match scan_lockup_* [$latch getName]]} {
    continue
  }
  set clock_iterm [$latch findITerm CLK]
  set clock_net [$clock_iterm getNet]
  set opening [expr {[get_property [get_pins [$latch getName]/CLK] arrival_max_fall] - $falling_edge}]
  if {$opening <= $high} {
    continue
  }
  set driver [trim_driver $clock_net]
  if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} {
    puts [format "clock trim: %s opens at %.1f ps against %.1f, left: no branch above" [$latch getName] $opening \
            $median]
    continue
  }
  set gain [expr {[get_property [get_pins [$driver getName]/Y] arrival_max_fall] - \
                    [get_property [get_pins [$driver getName]/A] arrival_max_fall]}]
  if {$opening - $gain < $low} {
    puts [format "clock trim: %s opens at %.1f ps against %.1f, left: %.1f ps earlier is too early" \
            [$latch getName] $opening $median $gain]
    continue
  }
  if {!$started} {
    global_route -start_incremental
    set started 1
  }
  set upper [[$driver findITerm A] getNet]
  $clock_iterm disconnect
  $clock_iterm connect $upper
  puts [format "clock trim: %s opens at %.1f ps against %.1f, fed from %s, %.1f ps earlier" [$latch getName] \
          $opening $median [$upper getName] $gain]
  lappend touched $clock_net $upper
  incr count
}

if {$count > 0} {
  # only the new buffers and the resized gates move: every other cell is locked while they are legalized
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $moved $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  global_connect
  foreach net [lsort -unique $touched] {
    if {$net eq "NULL"} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}
if {$started} {
  global_route -end_incremental
}
if {$count > 0} {
  detailed_route -droute_end_iter 64 -verbose 0
}
set ::clock_trim_count $count
puts [format "clock trim, round %s: median %.1f ps, %d groups, %d changes" $::clock_trim_round $median \
        [llength $groups] $count]
