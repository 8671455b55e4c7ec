foreach library $::env(SLOW_LIB_FILES) {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/$::env(TRIM_INPUT)
set db [ord::get_db]
set block [ord::get_db_block]

# The scan clock legs are timed in shift mode at the slow corner, as the tree's limits are judged. After the
# clock tree they are timed on estimates, after global routing on the global routes, which come far nearer the
# routed delays of these long nets.
set routed [grt::have_routes]
set ::clock_tree_built 1
read_sdc $::env(IBUF_ROOT)/constraints/shift.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layers {M2 M3}
set_propagated_clock [all_clocks]

# The legs were kept from repair by dont_touch, which would also stop the trims here, so it is lifted until the
# end of this step.
# They are kept by name, since a trim of an earlier pass may be taken out here.
set held_insts {}
set held_nets {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    lappend held_insts [$inst getName]
    $inst setDoNotTouch 0
  }
}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    lappend held_nets [$net getName]
    $net setDoNotTouch 0
  }
}

# registers behind each clock mux, through buffers, inverters and clock gates
set muxes {}
foreach inst [$block getInsts] {
  if {[regexp {(clock|hclk)_mux\.u_mux$} [$inst getName]]} {
    lappend muxes $inst
  }
}
foreach mux $muxes {
  set pins {}
  set front [list [[$mux findITerm Y] getNet]]
  while {[llength $front] > 0} {
    set next {}
    foreach net $front {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV|HB)} $master]} {
          lappend next [[$inst findITerm Y] getNet]
        } elseif {[regexp {^ICG} $master]} {
          lappend next [[$inst findITerm GCLK] getNet]
        } elseif {[regexp {^(SDF|DFF|DLL|DHL)} $master] && [[$iterm getMTerm] getName] eq "CLK"} {
          lappend pins [get_pins [$inst getName]/CLK]
        }
      }
    }
    set front $next
  }
  set registers([$mux getName]) $pins
}

# The head of a mux's leg: the input pin of the first leg buffer or trim after the hub or the root, or the mux
# input itself where the leg has none.
set port_net [[$block findBTerm scan_clk] getNet]
set ::root [[lindex [$port_net getITerms] 0] getInst]
proc leg_head {mux} {
  foreach iterm [$mux getITerms] {
    set head $iterm
    while {![$head isOutputSignal] && [$head getNet] != "NULL"} {
      set driver ""
      foreach other [[$head getNet] getITerms] {
        if {[$other isOutputSignal]} {
          set driver [$other getInst]
        }
      }
      if {$driver eq ""} {
        break
      }
      if {$driver eq $::root || [$driver getName] eq "scan_leg_hub"} {
        return $head
      }
      if {![regexp {^scan_(leg_[0-9]+_[0-9]+|trim_[0-9]+)$} [$driver getName]]} {
        break
      }
      set head [$driver findITerm A]
    }
  }
  return ""
}

# middle of a tree's register arrivals
proc tree_middle {pins} {
  set earliest ""
  set latest ""
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {$earliest eq "" || $arrival < $earliest} {
      set earliest $arrival
    }
    if {$latest eq "" || $arrival > $latest} {
      set latest $arrival
    }
  }
  return [list [expr {($earliest + $latest) / 2.0}] $earliest $latest]
}

# Trim buffers at the head of each leg bring every tree's middle to that of the core tree as first timed, less a
# lead, in up to four rounds. The core tree is the latest, and its leg gets none, so that its insertion stays that
# of the functional mode. On global routes the core tree comes out later against the legs than once routed, so
# there the legs aim a lead ahead of it (SCAN_CLOCK_LEAD).
set trim_master [$db findMaster BUFx2_ASAP7_75t_L]
set ::trim_count 0
foreach inst [$block getInsts] {
  if {[regexp {^scan_trim_([0-9]+)$} [$inst getName] -> number]} {
    set ::trim_count [expr {max($::trim_count, $number)}]
  }
}
set trim_delay 22.0
set target ""
for {set round 0} {$round < 4} {incr round} {
  if {$routed} {
    estimate_parasitics -global_routing
  } else {
    estimate_parasitics -placement
  }
  foreach mux $muxes {
    set middle([$mux getName]) [tree_middle $registers([$mux getName])]
  }
  if {$target eq ""} {
    set target [lindex $middle(u_core_clock_mux.u_mux) 0]
    if {$routed} {
      set target [expr {$target - $::env(SCAN_CLOCK_LEAD)}]
    }
  }
  set changed 0
  if {$routed} {
    global_route -start_incremental
  }
  foreach mux $muxes {
    set name [$mux getName]
    lassign $middle($name) mean earliest latest
    set change [expr {int(round(($target - $mean) / $trim_delay))}]
    if {$name eq "u_core_clock_mux.u_mux"} {
      set change 0
    }
    puts [format "scan clock: round %d %-36s %7.1f to %7.1f ps, middle %7.1f for %7.1f, change %d" $round $name \
            $earliest $latest $mean $target $change]
    set head [leg_head $mux]
    if {$head eq ""} {
      utl::error FLW 940 "no scan clock leg reaches $name"
    }
    while {$change > 0} {
      set input [$head getNet]
      lassign [[$head getInst] getLocation] x y
      $head disconnect
      set trim [odb::dbInst_create $block $trim_master scan_trim_[incr ::trim_count]]
      [$trim findITerm A] connect $input
      set output [odb::dbNet_create $block scan_trim_${::trim_count}_y]
      [$trim findITerm Y] connect $output
      $head connect $output
      $trim setLocation $x $y
      $trim setPlacementStatus PLACED
      set head [$trim findITerm A]
      incr change -1
      incr changed
    }
    while {$change < 0 && [string match scan_trim_* [[$head getInst] getName]]} {
      set trim [$head getInst]
      set input [$head getNet]
      set output [[$trim findITerm Y] getNet]
      set loads {}
      foreach iterm [$output getITerms] {
        if {![$iterm isOutputSignal]} {
          lappend loads $iterm
        }
      }
      odb::dbInst_destroy $trim
      odb::dbNet_destroy $output
      foreach iterm $loads {
        $iterm connect $input
      }
      set head [lindex $loads 0]
      incr change
      incr changed
    }
  }
  if {$changed > 0} {
    detailed_placement
  }
  if {$routed} {
    global_route -end_incremental
  }
  if {$changed == 0} {
    break
  }
}

foreach name $held_insts {
  set inst [$block findInst $name]
  if {$inst != "NULL"} {
    $inst setDoNotTouch 1
  }
}
foreach name $held_nets {
  set net [$block findNet $name]
  if {$net != "NULL"} {
    $net setDoNotTouch 1
  }
}
foreach inst [$block getInsts] {
  if {[string match scan_trim_* [$inst getName]]} {
    $inst setDoNotTouch 1
    [[$inst findITerm Y] getNet] setDoNotTouch 1
  }
}
global_connect
check_placement
write_db $::env(RESULTS_DIR)/$::env(TRIM_OUTPUT)
