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

# The tree builder would move the mux towards its sinks, so it stays fixed until the tree is built.
$mux setPlacementStatus FIRM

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
