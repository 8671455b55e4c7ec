source $::env(IBUF_FLOW)/constraints.tcl

# The tree's trunks are priced by the layers they will take, and this value serves the leaf nets alone. These
# reach their flops down on M2 and M3, and an estimate as M5 left leaves that came out 100 ps slower once routed.
set_wire_rc -clock -layers {M2 M3}

# The core clock mux stands on the south edge between the core_clk and scan_clk pins, so that both of its inputs
# are short and the trunk up to the tree's root at the die centre is the same in both modes.
set block [ord::get_db_block]
set pin_x {}
foreach port {core_clk scan_clk} {
  set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  lappend pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
}
set mux [$block findInst u_core_clock_mux.u_mux]
$mux setLocation [expr {([lindex $pin_x 0] + [lindex $pin_x 1]) / 2}] [[$block getCoreArea] yMin]
$mux setPlacementStatus PLACED
detailed_placement

# Each lane clock mux stands beside its rxclk pin on the west edge, and the bus clock's beside the hclk pin, since
# the pin drives the mux over the wire alone: a lane mux that placement left 52 um in gave its input 335 ps of slew
# at SS, over the 320 ps limit.
set clock_muxes [list $mux]
foreach inst [$block getInsts] {
  if {[regexp {^g_lane\\?\[([0-9]+)\\?\]\.u_rx_clock_mux\.u_mux$} [$inst getName] -> lane]} {
    set port "rxclk\[$lane\]"
  } elseif {[$inst getName] eq "u_hclk_mux.u_mux"} {
    set port hclk
  } else {
    continue
  }
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    utl::error FLW 972 "no pin $port for the clock mux [$inst getName]"
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend clock_muxes $inst
}
if {[llength $clock_muxes] != 18} {
  utl::error FLW 973 "[llength $clock_muxes] clock muxes found, 18 expected"
}
detailed_placement

# The tree builder would move the muxes towards their sinks, so they stay fixed until the tree is built.
foreach inst $clock_muxes {
  $inst setPlacementStatus FIRM
}

# The tree builder gives macros a tree of their own, which clocks them well ahead of the registers. Their clock
# pins therefore leave the clock nets here and join the register tree once it is built.
# A macro behind a clock gate of its own keeps its pin on the gate, and the gate's clock pin leaves instead.
proc macro_gate {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      if {![regexp {^ICG} [[$driver getMaster] getName]]} {
        return ""
      }
      foreach load [$net getITerms] {
        if {$load ne $iterm && ![[[$load getInst] getMaster] isBlock]} {
          return ""
        }
      }
      return $driver
    }
  }
  return ""
}

set ::macro_clock_pins {}
set ::macro_clock_gates {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net == "NULL" || ![regexp {clk$} [[$iterm getMTerm] getName]]} {
      continue
    }
    set gate [macro_gate $net]
    if {$gate ne ""} {
      set clock_pin [$gate findITerm CLK]
      if {[$clock_pin getNet] != "NULL"} {
        lappend ::macro_clock_gates [list $gate [[$clock_pin getNet] getName]]
        $clock_pin disconnect
      }
      continue
    }
    lappend ::macro_clock_pins [list $inst [[$iterm getMTerm] getName] [$net getName]]
    $iterm disconnect
  }
}
puts "clock tree: [llength $::macro_clock_pins] macro clock pins and [llength $::macro_clock_gates] macro clock gates taken off their nets"
