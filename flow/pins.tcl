set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_top [ord::dbu_to_microns [$core yMax]]
set core_height [expr {$core_top - $core_bottom}]

proc port_names {pattern} {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_name $port]
  }
  return $names
}

proc bit_names {bus low high} {
  set names {}
  for {set bit $low} {$bit <= $high} {incr bit} {
    lappend names "$bus\[$bit\]"
  }
  return $names
}

proc pin_region {names edge low high} {
  set_io_pin_constraint -pin_names $names -region [format "%s:%.3f-%.3f" $edge $low $high]
}

# west edge, one band a port from the north, each band with its four lanes in order and pause below them
set lane_pins [expr {66 + 3}]
set pause_pins 17
set band_height [expr {$core_height / 4}]
set pitch [expr {$band_height / (4 * $lane_pins + $pause_pins)}]
for {set port 0} {$port < 4} {incr port} {
  set top [expr {$core_top - $port * $band_height}]
  for {set slot 0} {$slot < 4} {incr slot} {
    set lane [expr {4 * $port + $slot}]
    set names [bit_names rx_data [expr {66 * $lane}] [expr {66 * $lane + 65}]]
    lappend names "rx_valid\[$lane\]" "lane_rst_n\[$lane\]" "rxclk\[$lane\]"
    pin_region $names left [expr {$top - $lane_pins * $pitch}] $top
    set top [expr {$top - $lane_pins * $pitch}]
  }
  set names [bit_names pause_quanta [expr {16 * $port}] [expr {16 * $port + 15}]]
  lappend names "pause_req\[$port\]"
  pin_region $names left [expr {$top - $pause_pins * $pitch}] $top
}

# east edge, the egress stream
pin_region [port_names m_axis_*] right $core_bottom $core_top

# south edge, core clock at the middle, test to the west of it and the bus slave to the east
set middle [expr {$die_width / 2}]
pin_region {core_clk core_rst_n} bottom [expr {$middle - 1.0}] [expr {$middle + 1.0}]
pin_region [concat [port_names scan_*] test_mode] bottom [expr {$middle - 64.0}] [expr {$middle - 4.0}]
pin_region [port_names h*] bottom [expr {$middle + 4.0}] [expr {$middle + 74.0}]

place_pins -hor_layers $::env(PIN_LAYERS_SIDES) -ver_layers $::env(PIN_LAYERS_SOUTH) -min_distance 2 -min_distance_in_tracks \
  -exclude top:*

# A release that the chip takes as a drop-in keeps release 1.0's pins (PIN_PLACEMENT, a list of each pin's layer
# and rectangle written from that release's abstract), since the placer above puts them by the netlist.
if {[info exists ::env(PIN_PLACEMENT)] && $::env(PIN_PLACEMENT) ne ""} {
  set placement [open $::env(PIN_PLACEMENT)]
  set placed 0
  while {[gets $placement line] >= 0} {
    if {[string match "#*" $line] || [string trim $line] eq ""} {
      continue
    }
    lassign $line name layer x0 y0 x1 y1
    if {[$block findBTerm $name] == "NULL"} {
      utl::error FLW 905 "$::env(PIN_PLACEMENT) names $name, which is not a port"
    }
    place_pin -pin_name $name -layer $layer -location [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]] \
      -pin_size [list [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
    incr placed
  }
  close $placement
  puts "pins: $placed pins placed as $::env(PIN_PLACEMENT) gives"
}

