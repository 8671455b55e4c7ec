set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x [ord::dbu_to_microns [$core xMin]]
set core_y [ord::dbu_to_microns [$core yMin]]
set core_width [expr {[ord::dbu_to_microns [$core xMax]] - $core_x}]
set core_height [expr {[ord::dbu_to_microns [$core yMax]] - $core_y}]

set lane_channel $::env(LANE_CHANNEL)
set bank_channel $::env(BANK_CHANNEL)
set link_channel $::env(LINK_CHANNEL)
set south_channel $::env(SOUTH_CHANNEL)
set mouth $::env(CHANNEL_MOUTH)
set halo_x $::env(MACRO_ROWS_HALO_X)
set halo_y $::env(MACRO_ROWS_HALO_Y)

# x on the site grid of the core, y on the 2.16 um grid where rows and the M4 tracks of macro pins meet
proc place_at {name x y orientation} {
  upvar core_x core_x core_y core_y halo_x halo_x halo_y halo_y
  set inst [[ord::get_db_block] findInst $name]
  if {$inst == "NULL"} {
    utl::error FLW 901 "macro $name is missing from the netlist"
  }
  set x [expr {$core_x + 0.054 * round($x / 0.054)}]
  set y [expr {2.16 * floor(($core_y + $y) / 2.16 + 1e-6)}]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  set halo_left [ord::microns_to_dbu $halo_x]
  set halo_bottom [ord::microns_to_dbu $halo_y]
  odb::dbBox_create $inst $halo_left $halo_bottom $halo_left $halo_bottom
  return $inst
}

# A soft blockage keeps the placer's cells out of a bank channel's mouth, where the buses enter from the middle
# channel, and still lets legalization and repair put cells there.
proc mouth_blockage {low high north} {
  upvar mouth mouth
  set low_box [$low getBBox]
  set high_box [$high getBBox]
  set depth [ord::microns_to_dbu $mouth]
  set y [expr {$north ? [$low_box yMin] : [$low_box yMax] - $depth}]
  set blockage [odb::dbBlockage_create [ord::get_db_block] [$low_box xMax] $y [$high_box xMin] [expr {$y + $depth}]]
  $blockage setSoft
}

set store_width 8.36
set store_height 28.0
set bank_width 33.25
set bank_height 84.0
set link_width 8.36
set link_height 42.0

# port bands from the north, four lane stores in a row with their pins west into the lane channels
set band_height [expr {$core_height / 4}]
for {set lane 0} {$lane < 16} {incr lane} {
  set port [expr {$lane / 4}]
  set slot [expr {$lane % 4}]
  set x [expr {$lane_channel + $slot * ($store_width + $lane_channel)}]
  set y [expr {$core_height - ($port + 0.5) * $band_height - $store_height / 2}]
  place_at "g_lane\[$lane\].u_lane.u_store.u_macro" $x $y R0
}
set port_region [expr {0.054 * round($core_width / 3 / 0.054)}]

# Each bank row holds two banks, each a pair facing across its channel with the bank's link macro beside it
# facing east. The south row stands clear of the south edge, so that the bus slave and the test ports have
# cells and horizontal tracks below it.
set bank_pitch [expr {2 * $bank_width + $bank_channel + 2 * $halo_x + $link_width + $link_channel}]
set egress_width [expr {$core_width - $port_region - 2 * $bank_pitch}]
set middle_channel [expr {$core_height - 2 * $bank_height - $south_channel}]
if {$egress_width < 15.0 || $middle_channel < 30.0 || $band_height < $store_height + 10.0} {
  utl::error FLW 902 [format "core %.1f x %.1f um is too small for the macro plan" $core_width $core_height]
}
for {set bank 0} {$bank < 4} {incr bank} {
  set column [expr {$bank % 2}]
  set north [expr {$bank < 2}]
  set x [expr {$port_region + $column * $bank_pitch}]
  set y [expr {$north ? $core_height - $bank_height : $south_channel}]
  set link_y [expr {$north ? $y : $y + $bank_height - $link_height}]
  set low [place_at "u_buffer.g_bank\[$bank\].u_cell_bank.u_low" $x $y MY]
  set channel_x [expr {$x + $bank_width}]
  set high [place_at "u_buffer.g_bank\[$bank\].u_cell_bank.u_high" [expr {$channel_x + $bank_channel}] $y R0]
  mouth_blockage $low $high $north
  set link_x [expr {$channel_x + $bank_channel + $bank_width + 2 * $halo_x}]
  place_at "u_buffer.g_bank\[$bank\].u_link_ram.u_macro" $link_x $link_y MY
}

puts [format "macros: port region %.2f um, bank pitch %.2f um, middle channel %.2f um, egress strip %.2f um" \
  $port_region $bank_pitch $middle_channel $egress_width]
