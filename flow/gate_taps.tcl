# A packer word's 64 flops lie across a bank channel, so the tree below its clock gate is three buffers deep
# and up to 100 ps long, where the tree builder allowed for less and tapped the gate too late. Each gate of the
# core tree whose latest flop comes out later than the tree's median by more than the allowance below is fed from
# an earlier branch, chosen as the macro clock buffers are, by the branch's arrival and the wire to the gate.

# Placement estimates put these leaves about 10 ps earlier than the routed layout does, hence an allowance of 8 ps.
set block [ord::get_db_block]
set late_allowance 8.0
set wire_delay 0.25

proc pin_arrival {name} {
  set arrival [get_property [get_pins $name] arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    utl::error FLW 940 "no clock arrival at $name"
  }
  return $arrival
}

# registers under a net, through buffers and inverters but not through another gate
proc registers_below {net} {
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
          lappend registers $inst
        }
      }
    }
    set front $next
  }
  return $registers
}

# the root of the core tree, above its buffers, and the median register arrival of that tree
set mux_net [[[$block findInst u_core_clock_mux.u_mux] findITerm Y] getNet]
set arrivals {}
foreach inst [registers_below $mux_net] {
  lappend arrivals [pin_arrival "[$inst getName]/CLK"]
}
foreach gate [$block getInsts] {
  if {![regexp {^ICG} [[$gate getMaster] getName]]} {
    continue
  }
  foreach inst [registers_below [[$gate findITerm GCLK] getNet]] {
    lappend gated($gate) [pin_arrival "[$inst getName]/CLK"]
  }
}
set gates {}
foreach gate [array names gated] {
  set clock_net [[$gate findITerm CLK] getNet]
  set root $clock_net
  while {1} {
    set driver ""
    foreach iterm [$root getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} {
      break
    }
    set root [[$driver findITerm A] getNet]
  }
  if {$root eq $mux_net} {
    lappend gates $gate
    lappend arrivals {*}$gated($gate)
  }
}
set arrivals [lsort -real $arrivals]
set median [lindex $arrivals [expr {[llength $arrivals] / 2}]]
set target [expr {$median + $late_allowance}]
set tap_branches [tree_nets $mux_net]

# A gate whose registers all come out early by more than the allowance is fed from a later branch the same way,
# aiming its mean at the median, since the tree builder balances gated branches against free ones only coarsely.
set moved 0
foreach gate $gates {
  set latest [tcl::mathfunc::max {*}$gated($gate)]
  set total 0.0
  foreach arrival $gated($gate) {
    set total [expr {$total + $arrival}]
  }
  set mean [expr {$total / [llength $gated($gate)]}]
  set clock_pin "[$gate getName]/CLK"
  set now [pin_arrival $clock_pin]
  if {$latest > $target} {
    set wanted [expr {$now - ($latest - $median)}]
  } elseif {$latest < $median - $late_allowance} {
    set wanted [expr {$now + ($median - $mean)}]
  } else {
    continue
  }
  lassign [[$gate findITerm CLK] getAvgXY] found x y
  set best ""
  for {set reach 40.0} {$best eq "" && $reach < 1000.0} {set reach [expr {2 * $reach}]} {
    foreach branch $tap_branches {
      lassign $branch net driver_x driver_y arrival
      set distance [ord::dbu_to_microns [expr {abs($driver_x - $x) + abs($driver_y - $y)}]]
      set expected [expr {$arrival + $wire_delay * $distance}]
      if {$distance <= $reach && ($best eq "" || abs($expected - $wanted) < abs([lindex $best 1] - $wanted))} {
        set best [list $net $expected $distance]
      }
    }
  }
  if {$best eq "" || abs([lindex $best 1] - $wanted) >= abs($now - $wanted)} {
    continue
  }
  set iterm [$gate findITerm CLK]
  $iterm disconnect
  $iterm connect [lindex $best 0]
  puts [format "clock tree: gate %s from %.1f to %.1f ps of registers against a median of %.1f, fed from %s, expected at %.1f for %.1f" \
          [$gate getName] [tcl::mathfunc::min {*}$gated($gate)] $latest $median [[lindex $best 0] getName] [lindex $best 1] $wanted]
  incr moved
}
puts "clock tree: $moved of [llength $gates] core clock gates fed from earlier branches"
