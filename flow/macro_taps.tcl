# The first choice of a macro clock driver's branch rests on estimated driver and wire delays, and the routed
# layout of release 2.0 clocked the cell banks up to 55 ps after their latest register. Each driver is therefore
# fed again from the branch that brings its macro clock pins to the wanted arrival on the delays measured here,
# the driver's own included.
set block [ord::get_db_block]
set macro_window 6.0

# register clock arrivals under a tree net, through buffers, inverters and clock gates
proc tree_register_arrivals {root} {
  set arrivals {}
  set front [list $root]
  while {[llength $front] > 0} {
    set next {}
    foreach net $front {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[regexp {^(BUF|INV|CKINV)} $master]} {
          lappend next [[$inst findITerm Y] getNet]
        } elseif {[regexp {^ICG} $master] && $pin eq "CLK"} {
          lappend next [[$inst findITerm GCLK] getNet]
        } elseif {[regexp {^(SDF|DFF)} $master] && $pin eq "CLK"} {
          lappend arrivals [pin_arrival "[$inst getName]/CLK"]
        }
      }
    }
    set front [lsearch -all -inline -not -exact $next NULL]
  }
  return $arrivals
}

# the net above a driver's clock input, followed up through buffers to the root of its tree
proc tree_root {net} {
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
}

# drivers whose output reaches only macro clock pins, with those pins
proc macro_clock_drivers {} {
  set block [ord::get_db_block]
  set drivers [dict create]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net == "NULL" || ![regexp {clk$} [[$iterm getMTerm] getName]]} {
        continue
      }
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          dict lappend drivers [[$other getInst] getName] "[$inst getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
  }
  return $drivers
}

# Each round measures every driver, keeps the best branch seen so far for it, and moves those still off the wanted
# arrival. Branches within 40 um come first, and the search widens to 160 um while none of them is near enough.
set rounds 4
set best_seen [dict create]
for {set round 1} {$round <= $rounds + 1} {incr round} {
  set medians [dict create]
  set branches [dict create]
  set moved 0
  set checked 0
  dict for {name pins} [macro_clock_drivers] {
    set driver [$block findInst $name]
    set input [expr {[regexp {^ICG} [[$driver getMaster] getName]] ? "CLK" : "A"}]
    set iterm [$driver findITerm $input]
    set input_net [$iterm getNet]
    set root [tree_root $input_net]
    set root_name [$root getName]
    if {![dict exists $medians $root_name]} {
      set arrivals [lsort -real [tree_register_arrivals $root]]
      if {[llength $arrivals] == 0} {
        utl::error FLW 941 "no registers under $root_name, the tree of $name"
      }
      dict set medians $root_name [lindex $arrivals [expr {[llength $arrivals] / 2}]]
      dict set branches $root_name [tree_nets $root]
    }
    # The lane stores' write clocks count only in shift mode, where the lane trees come early against the core
    # tree at the fast corner, so they aim a little after their own tree's median.
    if {$input eq "CLK"} {
      set wanted_pin [expr {[dict get $medians $root_name] - $::macro_lead}]
    } else {
      set wanted_pin [expr {[dict get $medians $root_name] + 5.0}]
    }
    set latest [tcl::mathfunc::max {*}[lmap pin $pins {pin_arrival $pin}]]
    set error [expr {abs($latest - $wanted_pin)}]
    incr checked

    # the best branch measured so far, which the last pass restores
    if {![dict exists $best_seen $name] || $error < [lindex [dict get $best_seen $name] 1]} {
      dict set best_seen $name [list [$input_net getName] $error]
    }
    if {$round > $rounds} {
      lassign [dict get $best_seen $name] best_net best_error
      if {$best_net ne [$input_net getName]} {
        $iterm disconnect
        $iterm connect [$block findNet $best_net]
        puts [format "clock tree: %s back on %s, %.1f ps off" $name $best_net $best_error]
        incr moved
      }
      continue
    }
    if {$error <= $macro_window} {
      continue
    }

    set now [pin_arrival "$name/$input"]
    set wanted [expr {$now - ($latest - $wanted_pin)}]
    lassign [$iterm getAvgXY] found x y
    set best ""
    for {set reach 40.0} {$reach <= 160.0 && ($best eq "" || abs([lindex $best 1] - $wanted) > $macro_window)} \
      {set reach [expr {2 * $reach}]} {
      foreach branch [dict get $branches $root_name] {
        lassign $branch net driver_x driver_y arrival
        if {[$net getName] eq [$input_net getName]} {
          continue
        }
        set distance [ord::dbu_to_microns [expr {abs($driver_x - $x) + abs($driver_y - $y)}]]
        set expected [expr {$arrival + $::wire_delay * $distance}]
        if {$distance <= $reach && ($best eq "" || abs($expected - $wanted) < abs([lindex $best 1] - $wanted))} {
          set best [list $net $expected $distance]
        }
      }
    }
    if {$best eq "" || abs([lindex $best 1] - $wanted) >= abs($now - $wanted)} {
      continue
    }
    $iterm disconnect
    $iterm connect [lindex $best 0]
    puts [format "clock tree: round %d, %s at %.1f ps for %.1f, fed from %s %.1f um away, expected at its input at %.1f for %.1f" \
            $round $name $latest $wanted_pin [[lindex $best 0] getName] [lindex $best 2] [lindex $best 1] $wanted]
    incr moved
  }
  puts "clock tree: round $round, $moved of $checked macro clock drivers moved"
  estimate_parasitics -placement
}

# what the macro clock pins reach, against their trees' registers
dict for {name pins} [macro_clock_drivers] {
  foreach pin $pins {
    puts [format "clock tree: %s at %.1f ps" $pin [pin_arrival $pin]]
  }
}
dict for {root_name median} $medians {
  puts [format "clock tree: median register arrival %.1f ps under %s" $median $root_name]
}
