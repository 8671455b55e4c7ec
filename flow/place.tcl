# Setup is repaired once on the placed design, ahead of the clock tree, because the placer sizes only what it
# moves and leaves weak drivers on long wires. Hold waits for the tree.
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
check_placement -verbose

# The test controls are constant in both modes, so the timer gives their nets no slew and no repair drives them
# harder, while sign-off holds them to the slew limit: an INVx1 that the setup repair put on test_mode drove 11
# clock mux selects over about 50 um at 360 ps against 320. Their nets are repaired here with the case analysis
# lifted, and then kept as they are by every later repair. The margin covers their routed wires, which came out
# up to 11% slower than this estimate (354 ps after a repair to 320).
unset_case_analysis [get_ports {test_mode scan_en}]
estimate_parasitics -placement
repair_design -slew_margin 30 -cap_margin 20
read_sdc $::env(IBUF_SDC)

set block [ord::get_db_block]
set front {}
foreach port {test_mode scan_en} {
  lappend front [[$block findBTerm $port] getNet]
}
set held 0
while {[llength $front] > 0} {
  set next {}
  foreach net $front {
    $net setDoNotTouch 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
        $inst setDoNotTouch 1
        incr held
        lappend next [[$inst findITerm Y] getNet]
      }
    }
  }
  set front $next
}
puts "place: test control trees repaired with the case analysis lifted, $held buffers and inverters held"
detailed_placement
check_placement -verbose
