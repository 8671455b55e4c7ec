# The chains were laid by location before the tree existed, so a hop often joins flops on leaves tens of ps apart,
# and every hop whose capture leaf is the later one needs hold buffers, in both modes. Once the tree is built, the
# flops inside each stretch between lockup latches are put in order again: leaf by leaf along the old order, and
# within a few neighbouring leaves the latest leaf first, so that most hops launch no earlier than they capture.
# The first and last flop of each stretch keep their places, and with them the lockup latches, the port buffers
# and the rule that no synchronizer stage ends a stretch.

set block [ord::get_db_block]
set leaves_per_band $::env(CTS_SCAN_BAND)

proc scan_successor {net depth} {
  foreach bterm [$net getBTerms] {
    if {[regexp {^scan_out} [$bterm getName]]} {
      return [list end $bterm]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[regexp {^SDF} $master] && $pin eq "SI"} {
      return [list flop $inst]
    }
    if {[regexp {^scan_lockup_} [$inst getName]] && $pin eq "D"} {
      return [list latch $inst]
    }
    if {[regexp {^scan_out_buffer_} [$inst getName]]} {
      return [list end $inst]
    }
  }
  if {$depth > 0} {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        set found [scan_successor [[$inst findITerm Y] getNet] [expr {$depth - 1}]]
        if {$found ne ""} {
          return $found
        }
      }
    }
  }
  return ""
}

proc output_of {inst} {
  foreach pin {QN Q Y} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# clock arrival of a leaf, read at one of its flops
proc leaf_arrival {inst} {
  global leaf_arrivals
  set net [[$inst findITerm CLK] getNet]
  set key [$net getName]
  if {![info exists leaf_arrivals($key)]} {
    set arrival [get_property [get_pins "[$inst getName]/CLK"] arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      utl::error FLW 930 "no clock arrival at [$inst getName]/CLK"
    }
    set leaf_arrivals($key) $arrival
  }
  return $leaf_arrivals($key)
}

proc reorder {flops band} {
  set position 0
  foreach inst $flops {
    set key [[[$inst findITerm CLK] getNet] getName]
    lappend members($key) $inst
    lappend positions($key) $position
    incr position
  }
  set leaves {}
  foreach key [array names members] {
    set total 0
    foreach value $positions($key) {
      incr total $value
    }
    lappend leaves [list $key [expr {double($total) / [llength $positions($key)]}] \
                      [leaf_arrival [lindex $members($key) 0]]]
  }
  set leaves [lsort -real -index 1 $leaves]
  set order {}
  for {set start 0} {$start < [llength $leaves]} {incr start $band} {
    set group [lrange $leaves $start [expr {$start + $band - 1}]]
    foreach leaf [lsort -real -decreasing -index 2 $group] {
      lappend order {*}$members([lindex $leaf 0])
    }
  }
  return $order
}

set chain_count $::env(SCAN_CHAINS)
set moved 0
set removed 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    utl::error FLW 931 "scan chain $chain has no input"
  }

  # stretches of flops between the chain's ends and its lockup latches
  set stretches {}
  set stretch {}
  set net [$port getNet]
  while {1} {
    set found [scan_successor $net 8]
    if {$found eq ""} {
      utl::error FLW 932 "scan chain $chain breaks after net [$net getName]"
    }
    lassign $found kind inst
    if {$kind eq "flop"} {
      lappend stretch $inst
      set net [output_of $inst]
      continue
    }
    lappend stretches $stretch
    set stretch {}
    if {$kind eq "end"} {
      break
    }
    set net [output_of $inst]
  }

  foreach stretch $stretches {
    if {[llength $stretch] < 4} {
      continue
    }
    set inner [reorder [lrange $stretch 1 end-1] $leaves_per_band]
    set sequence [list [lindex $stretch 0] {*}$inner [lindex $stretch end]]
    for {set index 1} {$index < [llength $sequence]} {incr index} {
      set inst [lindex $sequence $index]
      set source [output_of [lindex $sequence [expr {$index - 1}]]]
      set iterm [$inst findITerm SI]
      set old [$iterm getNet]
      if {$old eq $source} {
        continue
      }
      $iterm disconnect
      $iterm connect $source
      incr moved

      # a buffer or inverter that fed only this scan input goes with it
      while {$old ne "NULL" && [llength [$old getITerms]] == 1 && [llength [$old getBTerms]] == 0} {
        set driver [[lindex [$old getITerms] 0] getInst]
        if {![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
          break
        }
        set upstream [[$driver findITerm A] getNet]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $old
        incr removed
        set old $upstream
      }
    }
  }
}
puts "scan: $moved scan inputs joined again in leaf order, $removed buffers left without a load removed"
