set block [ord::get_db_block]

# synthesized area, macros counted
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# The outline is exactly 1.5:1 and the core is the die less the margin, so the die height solves
# (1.5 h - 2 m) (h - 2 m) = area / utilization. Of the two row-grid heights beside it, the one nearer the aim
# is taken. The margin is a multiple of 2.16 um, where rows, sites and the M4 tracks of the macro pins all
# fall on their grids.
set utilization [expr {$::env(FLOORPLAN_UTILIZATION) / 100.0}]
set aspect $::env(FLOORPLAN_ASPECT)
set margin $::env(FLOORPLAN_MARGIN)
set target [expr {($cell_area + $macro_area) / $utilization}]
set ideal [expr {(($aspect + 1) * $margin + sqrt(pow(($aspect + 1) * $margin, 2) - $aspect * (4 * $margin * $margin - $target))) / $aspect}]
# A release that the chip takes as a drop-in keeps the die height of release 1.0 (FLOORPLAN_DIE_HEIGHT), and the
# utilization then follows from the cells.
set heights [list [expr {0.27 * floor($ideal / 0.27)}] [expr {0.27 * ceil($ideal / 0.27)}]]
if {[info exists ::env(FLOORPLAN_DIE_HEIGHT)] && $::env(FLOORPLAN_DIE_HEIGHT) ne ""} {
  set heights [list $::env(FLOORPLAN_DIE_HEIGHT)]
}
set best ""
foreach die_height $heights {
  set die_width [expr {$aspect * $die_height}]
  set core_width [expr {$die_width - 2 * $margin}]
  set core_height [expr {$die_height - 2 * $margin}]
  set actual [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
  if {$best eq "" || abs($actual - $utilization) < abs([lindex $best 4] - $utilization)} {
    set best [list $die_width $die_height $core_width $core_height $actual]
  }
}
lassign $best die_width die_height core_width core_height actual

set ::env(DIE_AREA) [list 0 0 $die_width $die_height]
set ::env(CORE_AREA) [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.2f x %.2f um, die %.2f x %.2f um, utilization %.2f%%" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height [expr {100 * $actual}]]

set record [open $::env(REPORTS_DIR)/2_floorplan_size.txt w]
puts $record [list cell_area $cell_area macro_area $macro_area core_width $core_width core_height $core_height \
  die_width $die_width die_height $die_height utilization [expr {100 * $actual}]]
close $record
