# Gated groups of the core tree, macro clock pins included, and lockup latches that routing left outside the
# domain's window, trimmed on their routed wires.
#
# Each run of the flow leaves a few clock gates' groups 20 to 50 ps off the rest of the tree once routed, late
# where a weak gate drives a long root net and early where a gate sits on a short branch. The placement estimate
# at the tree cannot see them. On wires extracted for the timer, a late group is fed from an earlier branch or gets
# the strongest gate of the kit, and an early group gets buffers ahead of its gate, about 18 ps each. The nets
# whose pins change are routed again, with every other cell held in place, and each change is measured in the next
# round.
#
# ::clock_trim_round names the round and its new cells, ::clock_trim_verify_only makes a round that only measures
# the last changes, and ::clock_trim_count tells how many changes it made.
source $::env(IBUF_FLOW)/clock_nets.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set strong_gate [$db findMaster ICGx8DC_ASAP7_75t_SL]
set delay_buffer [$db findMaster BUFx2_ASAP7_75t_SL]
set buffer_delay 18.0

proc trim_arrival {name} {
  set arrival [get_property [get_pins $name] arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    utl::error FLW 960 "no clock arrival at $name"
  }
  return $arrival
}

# the worst slew at a pin over the corners loaded
proc trim_slew {name} {
  set slew [get_property [get_pins $name] slew_max]
  if {![string is double -strict $slew] || $slew < 0.0 || $slew > 1e6} {
    utl::error FLW 961 "no slew at $name"
  }
  return $slew
}

# register and macro clock pins under a net, through buffers and inverters but not through another gate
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
        } elseif {[[$inst getMaster] isBlock] && [regexp {clk$} [[$iterm getMTerm] getName]]} {
          lappend registers "[$inst getName]/[[$iterm getMTerm] getName]"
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
set ungated_pins [trim_registers $mux_net]
set arrivals [lmap pin $ungated_pins {trim_arrival $pin}]
set ungated [lsort -real $arrivals]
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
# The window is the span of the registers that hang on the tree with no gate between, widened to
# ::clock_trim_window ps where that span is narrower, since no trim of a gate moves those. It stays where the first
# round puts it: each change loads the branch that now feeds it, so the tree drifts later round by round, and a
# window that followed it drew ever more groups after it.
set arrivals [lsort -real $arrivals]
set median [lindex $arrivals [expr {[llength $arrivals] / 2}]]
if {![info exists ::clock_trim_low]} {
  set widen [expr {max(0.0, ($::clock_trim_window - ([lindex $ungated end] - [lindex $ungated 0])) / 2.0)}]
  set ::clock_trim_low [expr {[lindex $ungated 0] - $widen}]
  set ::clock_trim_high [expr {[lindex $ungated end] + $widen}]
}
set tree [tree_nets $mux_net]
set trim_wire_delay 0.25
set low $::clock_trim_low
set high $::clock_trim_high
set target [expr {($low + $high) / 2.0}]

# Lockup latches open on the falling edge, which the scan clock legs pass about 25 ps after the rising one at the
# slow corner, so in shift mode a lockup can open well after the core tree's latest register. Its opening counts
# from scan_clk's falling edge.
set_mode shift
set falling_edge [expr {[lindex [[get_clocks scan_clk] waveform] 1] / [sta::unit_scale time]}]
set_mode func
set latches {}
foreach latch [$block getInsts] {
  if {[string match scan_lockup_* [$latch getName]]} {
    set opening [expr {[get_property [get_pins [$latch getName]/CLK] arrival_max_fall] - $falling_edge}]
    lappend latches [list $latch $opening]
  }
}

# how far a group or a latch lies outside the window
proc trim_outside {earliest latest} {
  return [expr {max(0.0, $latest - $::clock_trim_high) + max(0.0, $::clock_trim_low - $earliest)}]
}
set span [dict create]
foreach group $groups {
  lassign $group gate earliest latest
  dict set span [$gate getName] [list $earliest $latest]
}
foreach entry $latches {
  lassign $entry latch opening
  dict set span [$latch getName] [list $opening $opening]
}

set count 0
set touched {}
set moved {}
set started 0
set changes {}
if {![info exists ::clock_trim_changes]} {
  set ::clock_trim_changes {}
  set ::clock_trim_tried [dict create]
}
set undone {}

# The routed result of a change can miss its estimate by 20 ps or more, since the rerouted wires and the new load
# on the feeding branch are not foreseen. Each change of the round before is measured again, and taken back where
# it left its group further outside the window than before.
foreach change $::clock_trim_changes {
  lassign $change kind name before undo
  if {![dict exists $span $name]} {
    continue
  }
  set after [trim_outside {*}[dict get $span $name]]
  set slew_miss 0
  if {[string match scan_lockup_* $name]} {
    set slew [trim_slew $name/CLK]
    set slew_miss [expr {$slew > $::clock_trim_lockup_slew}]
  }
  if {$after <= $before + 0.5 && !$slew_miss} {
    puts [format "clock trim: %s kept, %.1f ps outside the window, %.1f before" $name $after $before]
    continue
  }
  if {!$started} {
    global_route -start_incremental
    set started 1
  }
  set inst [$block findInst $name]
  switch $kind {
    swap {
      lappend touched {*}[lmap term {CLK GCLK ENA SE} {[$inst findITerm $term] getNet}]
      $inst swapMaster [$db findMaster $undo]
      lappend moved $inst
    }
    feed {
      set iterm [$inst findITerm CLK]
      set old [$block findNet $undo]
      lappend touched [$iterm getNet] $old
      $iterm disconnect
      $iterm connect $old
    }
    buffers {
      lassign $undo old_name buffer_names
      set shared 0
      foreach buffer_name $buffer_names {
        foreach load [[[[$block findInst $buffer_name] findITerm Y] getNet] getITerms] {
          set owner [[$load getInst] getName]
          if {![$load isOutputSignal] && $owner ne $name && [lsearch -exact $buffer_names $owner] < 0} {
            set shared 1
          }
        }
      }
      if {$shared} {
        puts [format "clock trim: %s kept, its buffers feed other clocks" $name]
        continue
      }
      set iterm [$inst findITerm CLK]
      set old [$block findNet $old_name]
      $iterm disconnect
      # the net that fed the first buffer: the gate's own clock net, or for a lockup's own buffer the upper net
      set feeding [[[[$block findInst [lindex $buffer_names 0]] findITerm A] getNet] getName]
      foreach buffer_name $buffer_names {
        set buffer [$block findInst $buffer_name]
        set buffer_net [[$buffer findITerm Y] getNet]
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $buffer_net
      }
      $iterm connect $old
      lappend touched $old [$block findNet $feeding]
    }
  }
  if {$slew_miss} {
    dict lappend ::clock_trim_tried $name slew
    puts [format "clock trim: %s taken back, %.1f ps of slew at its clock pin against %.1f" $name $slew \
            $::clock_trim_lockup_slew]
  } else {
    puts [format "clock trim: %s taken back, %.1f ps outside the window against %.1f before" $name $after $before]
  }
  lappend undone $name
  incr count
}
set ::clock_trim_changes {}

# A late group is first fed from the branch above its own, then given the strongest gate, then fed from a nearby
# branch, one of these a round and each once (the branch above twice). An early group gets buffers ahead of its
# gate once. A group whose last change was taken back waits a round.
foreach group $groups {
  lassign $group gate earliest latest
  set name [$gate getName]
  set tried [expr {[dict exists $::clock_trim_tried $name] ? [dict get $::clock_trim_tried $name] : {}}]
  if {$::clock_trim_verify_only || [lsearch -exact $undone $name] >= 0 || ($latest <= $high && $earliest >= $low)} {
    continue
  }
  set before [trim_outside $earliest $latest]
  set clock_iterm [$gate findITerm CLK]
  set clock_net [$clock_iterm getNet]
  if {$latest > $high} {
    set upper ""
    set driver [trim_driver $clock_net]
    if {$driver ne "" && [regexp {^BUF} [[$driver getMaster] getName]] && \
          [llength [lsearch -all -exact $tried feed]] < 2} {
      set gain [expr {[trim_arrival "[$driver getName]/Y"] - [trim_arrival "[$driver getName]/A"]}]
      if {$earliest - $gain >= $low} {
        set upper [[$driver findITerm A] getNet]
        set kind feed
      }
    }
    if {$upper eq "" && [[$gate getMaster] getName] ne [$strong_gate getName] && [lsearch -exact $tried swap] < 0} {
      if {!$started} {
        global_route -start_incremental
        set started 1
      }
      puts [format "clock trim: %s, %.1f to %.1f ps against %.1f, gate %s to %s" $name $earliest $latest $target \
              [[$gate getMaster] getName] [$strong_gate getName]]
      lappend ::clock_trim_changes [list swap $name $before [[$gate getMaster] getName]]
      dict lappend ::clock_trim_tried $name swap
      $gate swapMaster $strong_gate
      lappend moved $gate
      lappend touched $clock_net [[$gate findITerm GCLK] getNet] [[$gate findITerm ENA] getNet] \
        [[$gate findITerm SE] getNet]
      incr count
      continue
    }
    if {$upper eq "" && [lsearch -exact $tried near] < 0} {
      # a branch nearby whose routed arrival, with the wire to the gate, moves the group into the window
      set now [trim_arrival "$name/CLK"]
      set wanted [expr {$now - ($latest - $target)}]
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
      if {$best ne ""} {
        lassign $best upper expected
        set gain [expr {$now - $expected}]
        set kind near
      }
    }
    if {$upper eq ""} {
      puts [format "clock trim: %s, %.1f to %.1f ps against %.1f, left: nothing more to try" $name $earliest \
              $latest $target]
      continue
    }
    if {!$started} {
      global_route -start_incremental
      set started 1
    }
    lappend ::clock_trim_changes [list feed $name $before [$clock_net getName]]
    dict lappend ::clock_trim_tried $name $kind
    $clock_iterm disconnect
    $clock_iterm connect $upper
    puts [format "clock trim: %s, %.1f to %.1f ps against %.1f, fed from %s, %.1f ps earlier" $name $earliest \
            $latest $target [$upper getName] $gain]
    lappend touched $clock_net $upper
    incr count
  } elseif {[lsearch -exact $tried buffers] < 0} {
    set buffers [expr {int(min(($target - ($earliest + $latest) / 2.0), ($high - $latest)) / $buffer_delay + 0.5)}]
    if {$buffers < 1} {
      puts [format "clock trim: %s, %.1f to %.1f ps against %.1f, left: no room for a buffer" $name $earliest \
              $latest $target]
      continue
    }
    if {!$started} {
      global_route -start_incremental
      set started 1
    }
    lassign [$gate getLocation] x y
    set net $clock_net
    set buffer_names {}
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
      lappend buffer_names [$buffer getName]
      set net $buffer_net
    }
    lappend ::clock_trim_changes [list buffers $name $before [list [$clock_net getName] $buffer_names]]
    dict lappend ::clock_trim_tried $name buffers
    $clock_iterm disconnect
    $clock_iterm connect $net
    lappend touched $clock_net
    puts [format "clock trim: %s, %.1f to %.1f ps against %.1f, %d buffers ahead of the gate" $name $earliest \
            $latest $target $buffers]
    incr count
  }
}

# A lockup that opens more than 10 ps after the window's middle is fed from the net above its leaf buffer, where
# that keeps it no more than 15 ps before the middle. The router's extraction puts the lane trees' lockups 12 to
# 16 ps earlier than the sign-off's extraction does (layout k9), so the middle rather than the window's end is the
# mark, and at the fast corner the legs pass the falling edge relatively earlier, which bounds the move.
#
# The far end of a long upper net has little drive left: on layout k11 a lockup fed from one 57 um beyond its
# driver took 67 ps of slew at the typical corner, over the 60 ps that clock pins may have. Where the upper net's
# load nearest the lockup already has more than ::clock_trim_lockup_slew less 5 ps at the slow corner, the lockup
# instead gets a buffer of its own beside it, fed from the upper net, which saves the leaf buffer's delay less its
# own. Either change is taken back in the next round if the lockup's clock pin then has more slew than
# ::clock_trim_lockup_slew.
set own_buffer [$db findMaster BUFx6f_ASAP7_75t_SL]
set own_buffer_delay 15.0
foreach entry $latches {
  lassign $entry latch opening
  set name [$latch getName]
  set tried [expr {[dict exists $::clock_trim_tried $name] ? [dict get $::clock_trim_tried $name] : {}}]
  if {$::clock_trim_verify_only || $opening <= $target + 10.0 || [lsearch -exact $undone $name] >= 0 || \
        [llength [lsearch -all -not -exact $tried slew]] >= 2} {
    continue
  }
  set clock_iterm [$latch findITerm CLK]
  set clock_net [$clock_iterm getNet]

  # The bus clock's lockup stays: its tree is the shortest at the fast corner, and fed from above it opened there
  # 6 ps before the earliest register of shift mode (layout k10).
  set root [trim_driver $clock_net]
  while {$root ne "" && [regexp {^BUF} [[$root getMaster] getName]]} {
    set root [trim_driver [[$root findITerm A] getNet]]
  }
  if {$root ne "" && [string match u_hclk_mux* [$root getName]]} {
    continue
  }
  set driver [trim_driver $clock_net]
  if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} {
    puts [format "clock trim: %s opens at %.1f ps against %.1f, left: no branch above" $name $opening $target]
    continue
  }
  set upper [[$driver findITerm A] getNet]
  set gain [expr {[get_property [get_pins [$driver getName]/Y] arrival_max_fall] - \
                    [get_property [get_pins [$driver getName]/A] arrival_max_fall]}]

  # the slew that the upper net leaves at its load nearest the lockup
  lassign [$clock_iterm getAvgXY] found x y
  set nearest ""
  foreach load [$upper getITerms] {
    if {[$load isOutputSignal]} {
      continue
    }
    lassign [$load getAvgXY] found load_x load_y
    set distance [expr {abs($load_x - $x) + abs($load_y - $y)}]
    if {$nearest eq "" || $distance < [lindex $nearest 1]} {
      set nearest [list "[[$load getInst] getName]/[[$load getMTerm] getName]" $distance]
    }
  }
  if {$nearest eq ""} {
    puts [format "clock trim: %s opens at %.1f ps against %.1f, left: no load on the branch above" $name \
            $opening $target]
    continue
  }
  set upper_slew [trim_slew [lindex $nearest 0]]
  set kind feed
  if {$upper_slew > $::clock_trim_lockup_slew - 5.0 || [lsearch -exact $tried slew] >= 0} {
    set kind own
    set gain [expr {$gain - $own_buffer_delay}]
  }
  if {$kind eq "own" && [lsearch -exact $tried own] >= 0} {
    puts [format "clock trim: %s opens at %.1f ps against %.1f, left: %s tried" $name $opening $target $kind]
    continue
  }
  if {$gain < 5.0 || $opening - $gain < $target - 15.0} {
    puts [format "clock trim: %s opens at %.1f ps against %.1f, left: %.1f ps earlier by %s" $name $opening \
            $target $gain $kind]
    continue
  }
  if {!$started} {
    global_route -start_incremental
    set started 1
  }
  dict lappend ::clock_trim_tried $name $kind
  $clock_iterm disconnect
  if {$kind eq "feed"} {
    lappend ::clock_trim_changes [list feed $name [trim_outside $opening $opening] [$clock_net getName]]
    $clock_iterm connect $upper
    puts [format "clock trim: %s opens at %.1f ps against %.1f, fed from %s (%.1f ps of slew at %s), %.1f ps\
            earlier" $name $opening $target [$upper getName] $upper_slew [lindex $nearest 0] $gain]
    lappend touched $clock_net $upper
  } else {
    set buffer [odb::dbInst_create $block $own_buffer clkbuf_trim_${::clock_trim_round}_$count\_0]
    set buffer_net [odb::dbNet_create $block clknet_trim_${::clock_trim_round}_$count\_0]
    $buffer_net setSigType CLOCK
    [$buffer findITerm A] connect $upper
    [$buffer findITerm Y] connect $buffer_net
    lassign [$latch getLocation] latch_x latch_y
    $buffer setLocation $latch_x $latch_y
    $buffer setPlacementStatus PLACED
    lappend moved $buffer
    $clock_iterm connect $buffer_net
    lappend ::clock_trim_changes [list buffers $name [trim_outside $opening $opening] \
                                    [list [$clock_net getName] [list [$buffer getName]]]]
    puts [format "clock trim: %s opens at %.1f ps against %.1f, a buffer of its own on %s (%.1f ps of slew at\
            %s), about %.1f ps earlier" $name $opening $target [$upper getName] $upper_slew [lindex $nearest 0] \
            $gain]
    lappend touched $clock_net $upper $buffer_net
  }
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
puts [format "clock trim, round %s: median %.1f ps, window %.1f to %.1f ps, %d groups, %d changes" \
        $::clock_trim_round $median $low $high [llength $groups] $count]
