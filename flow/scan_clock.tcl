set db [ord::get_db]
set block [ord::get_db_block]

# In shift mode scan_clk reaches every register through the 18 clock muxes, and it is held to the same skew as
# one tree. The net to the muxes is therefore rebuilt as one leg a mux from a root at the port. A later step
# times the legs in shift mode and lengthens them until every tree is clocked with the core tree.
set drive_master [$db findMaster BUFx12f_ASAP7_75t_SL]
set drive_spacing [ord::microns_to_dbu 80.0]

# root: the port's own buffer
set port_net [[$block findBTerm scan_clk] getNet]
set root ""
foreach iterm [$port_net getITerms] {
  if {[regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq "A"} {
    set root [$iterm getInst]
  }
}
if {$root eq "" || [llength [$port_net getITerms]] != 1} {
  utl::error FLW 930 "scan_clk does not end on one port buffer"
}
set root_net [[$root findITerm Y] getNet]
$root swapMaster [$db findMaster BUFx12f_ASAP7_75t_L]
set root_x [[$root getBBox] xMin]
set root_y [[$root getBBox] yMin]

# mux inputs, and the repair buffers between them and the root, which go
set mux_pins {}
set old_buffers {}
set front [list $root_net]
while {[llength $front] > 0} {
  set next {}
  foreach net $front {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {(clock|hclk)_mux\.u_mux$} [$inst getName]]} {
        lappend mux_pins [list $inst [[$iterm getMTerm] getName]]
      } elseif {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
        # placement's setup repair may put pairs of inverters here, which go with the buffers
        lappend old_buffers $inst
        lappend next [[$inst findITerm Y] getNet]
      } else {
        utl::error FLW 931 "scan_clk reaches [$inst getName], which is neither a buffer, an inverter nor a clock mux"
      }
    }
  }
  set front $next
}
if {[llength $mux_pins] != 18} {
  utl::error FLW 932 "scan_clk reaches [llength $mux_pins] clock muxes, not 18"
}
foreach entry $mux_pins {
  lassign $entry inst pin
  [$inst findITerm $pin] disconnect
}
foreach inst $old_buffers {
  set net [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}

# A buffer with the leg's head net as input, placed at x y, driving a new net.
proc leg_buffer {master name input x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_y]
  [$inst findITerm Y] connect $output
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# The core mux stands beside the root and hangs on the root net itself, which drives only it and a hub for the
# other legs, so that the core tree is reached as fast as in the functional mode. Drive buffers stand along an L
# from the hub to each other mux, first across and then up, one for each 80 um.
set hub [leg_buffer $drive_master scan_leg_hub $root_net $root_x $root_y]
set hub_net [[$hub findITerm Y] getNet]
set index 0
foreach entry $mux_pins {
  lassign $entry inst pin
  set mux [[$inst getBBox] xMin]
  set mux_y [[$inst getBBox] yMin]
  set length [expr {abs($mux - $root_x) + abs($mux_y - $root_y)}]
  set count [expr {$length / $drive_spacing}]
  set net $hub_net
  if {[string match u_core_clock_mux* [$inst getName]]} {
    set count 0
    set net $root_net
  }
  set buffers {}
  for {set k 0} {$k < $count} {incr k} {
    set along [expr {$length * $k / $count}]
    set across [expr {min($along, abs($mux - $root_x))}]
    set x [expr {$root_x + ($mux > $root_x ? $across : -$across)}]
    set up [expr {$along - $across}]
    set y [expr {$root_y + ($mux_y > $root_y ? $up : -$up)}]
    set buffer [leg_buffer $drive_master scan_leg_${index}_$k $net $x $y]
    lappend buffers $buffer
    set net [[$buffer findITerm Y] getNet]
  }
  [$inst findITerm $pin] connect $net
  set legs($index) $buffers
  incr index
}

# later repairs keep the legs as built, since nothing in the functional mode times them
foreach index [array names legs] {
  foreach buffer $legs($index) {
    set_dont_touch [get_cells [$buffer getName]]
    set_dont_touch [get_nets [[[$buffer findITerm Y] getNet] getName]]
  }
}
set_dont_touch [get_nets [$root_net getName]]
# Repair in the functional mode, where scan_clk times nothing, would shrink the port buffer back.
set_dont_touch [get_cells [$root getName]]
set_dont_touch [get_cells [$hub getName]]
set_dont_touch [get_nets [$hub_net getName]]
