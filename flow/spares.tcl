set db [ord::get_db]
set block [ord::get_db_block]

# The clusters go in once, after the chains are stitched, and a second pass finds them in place.
set existing 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    incr existing
  }
}
if {$existing > 0} {
  puts "spares: $existing spare cells already in place"
  return
}

# cluster contents, bottom row first, each cell as kind and master
set cluster_rows {
  {{flop DFFHQNx1} {nand2 NAND2x1} {nand2 NAND2x1} {tielo TIELOx1} {nor2 NOR2x1} {nor2 NOR2x1} {inv INVx2} {inv INVx2}}
  {{aoi21 AOI21x1} {oai21 OAI21x1} {aoi22 AOI22x1} {tiehi TIEHIx1} {ao22 AO22x1} {xor2 XOR2x1} {buf BUFx2}}
}
set pitch [expr {[info exists ::env(SPARE_PITCH)] ? $::env(SPARE_PITCH) : 20.0}]

# The pin faces of the macros keep a strip as deep as the lane and link channels free of spares. Facing pin
# rows then cover the bank channels whole, where the cell buses need every track.
set pin_keepout [ord::microns_to_dbu 7.02]
set reach [ord::microns_to_dbu [expr {$pitch / 3.0}]]

set cluster_width 0
foreach row $cluster_rows {
  set width 0
  foreach cell $row {
    set master [$db findMaster "[lindex $cell 1]_ASAP7_75t_L"]
    if {$master == "NULL"} {
      utl::error FLW 950 "spare cell [lindex $cell 1]_ASAP7_75t_L is not in the libraries"
    }
    set masters([lindex $cell 1]) $master
    incr width [$master getWidth]
  }
  set cluster_width [expr {max($cluster_width, $width)}]
}

# free stretches of each row level, less taps, macros with their halos and pin strips, and blockages
proc subtract {stretches low high} {
  set result {}
  foreach stretch $stretches {
    lassign $stretch start end
    if {$high <= $start || $low >= $end} {
      lappend result $stretch
      continue
    }
    if {$low > $start} {
      lappend result [list $start $low]
    }
    if {$high < $end} {
      lappend result [list $high $end]
    }
  }
  return $result
}

set first_row [lindex [$block getRows] 0]
set site_width [[$first_row getSite] getWidth]
set row_height [[$first_row getSite] getHeight]
set site_origin [lindex [$first_row getOrigin] 0]
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [$box yMin]
  lappend stretches($y) [list [$box xMin] [$box xMax]]
  set orientation($y) [$row getOrient]
}
set levels [lsort -integer [array names stretches]]
foreach y $levels {
  set stretches($y) [lsort -integer -index 0 $stretches($y)]
}

set obstacles {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  if {[$master isBlock]} {
    set halo [$inst getHalo]
    set margin [expr {$halo == "NULL" ? 0 : [$halo xMin]}]
    set x_low [expr {[$box xMin] - $margin}]
    set y_low [expr {[$box yMin] - $margin}]
    set x_high [expr {[$box xMax] + $margin}]
    set y_high [expr {[$box yMax] + $margin}]
    set pin_x 0
    set pin_y 0
    set pins 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      set pin_box [$iterm getBBox]
      incr pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
      incr pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
      incr pins
    }
    if {$pins > 0} {
      set pin_x [expr {$pin_x / $pins}]
      set pin_y [expr {$pin_y / $pins}]
      set faces [list \
        [list [expr {$pin_x - [$box xMin]}] west] [list [expr {[$box xMax] - $pin_x}] east] \
        [list [expr {$pin_y - [$box yMin]}] south] [list [expr {[$box yMax] - $pin_y}] north]]
      switch [lindex [lsort -integer -index 0 $faces] 0 1] {
        west {set x_low [expr {[$box xMin] - $pin_keepout}]}
        east {set x_high [expr {[$box xMax] + $pin_keepout}]}
        south {set y_low [expr {[$box yMin] - $pin_keepout}]}
        north {set y_high [expr {[$box yMax] + $pin_keepout}]}
      }
    }
    lappend obstacles [list $x_low $y_low $x_high $y_high]
  } elseif {[$inst isFixed]} {
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set bottom [lindex $levels 0]
foreach obstacle $obstacles {
  lassign $obstacle x_low y_low x_high y_high
  set y [expr {$bottom + max(0, ($y_low - $bottom) / $row_height) * $row_height}]
  for {} {$y < $y_high} {incr y $row_height} {
    if {[info exists stretches($y)] && $y + $row_height > $y_low} {
      set stretches($y) [subtract $stretches($y) $x_low $x_high]
    }
  }
}

# A grid of cluster sites at the pitch, centred on the core. Each cluster takes two rows at the free place
# nearest its grid point, within a third of the pitch, and a grid point deep in a macro or channel gets none.
set core [$block getCoreArea]
set pitch_dbu [ord::microns_to_dbu $pitch]
set columns [expr {[$core dx] / $pitch_dbu}]
set grid_rows [expr {[$core dy] / $pitch_dbu}]
set x_start [expr {[$core xMin] + ([$core dx] - ($columns - 1) * $pitch_dbu) / 2}]
set y_start [expr {[$core yMin] + ([$core dy] - ($grid_rows - 1) * $pitch_dbu) / 2}]

set clusters 0
set cells 0
set empty 0
for {set grid_row 0} {$grid_row < $grid_rows} {incr grid_row} {
  for {set column 0} {$column < $columns} {incr column} {
    set target_x [expr {$x_start + $column * $pitch_dbu - $cluster_width / 2}]
    set target_y [expr {$y_start + $grid_row * $pitch_dbu - $row_height}]
    set best ""
    for {set level 0} {$level < [llength $levels] - 1} {incr level} {
      set y [lindex $levels $level]
      set upper [lindex $levels [expr {$level + 1}]]
      set distance_y [expr {abs($y - $target_y)}]
      if {$upper != $y + $row_height || $distance_y > $reach} {
        continue
      }
      foreach low $stretches($y) {
        foreach high $stretches($upper) {
          set start [expr {max([lindex $low 0], [lindex $high 0])}]
          set end [expr {min([lindex $low 1], [lindex $high 1])}]
          set first [expr {$site_origin + (($start - $site_origin + $site_width - 1) / $site_width) * $site_width}]
          set last [expr {$site_origin + (($end - $cluster_width - $site_origin) / $site_width) * $site_width}]
          if {$last < $first} {
            continue
          }
          set x [expr {$site_origin + round(double($target_x - $site_origin) / $site_width) * $site_width}]
          set x [expr {min(max($x, $first), $last)}]
          set distance [expr {abs($x - $target_x) + $distance_y}]
          if {abs($x - $target_x) <= $reach && ($best eq "" || $distance < [lindex $best 0])} {
            set best [list $distance $x $level]
          }
        }
      }
    }
    if {$best eq ""} {
      incr empty
      continue
    }
    lassign $best distance x level

    # cells abutted along both rows, fixed and on the cluster's own tie-low net
    set prefix "spare_${grid_row}_$column"
    set tie_net [odb::dbNet_create $block ${prefix}_low]
    set members {}
    foreach row $cluster_rows y [lrange $levels $level [expr {$level + 1}]] {
      set left $x
      foreach cell $row {
        lassign $cell kind master_name
        set master $masters($master_name)
        set index 0
        while {[$block findInst ${prefix}_${kind}_$index] != "NULL"} {
          incr index
        }
        set inst [odb::dbInst_create $block $master ${prefix}_${kind}_$index]
        $inst setOrient $orientation($y)
        $inst setLocation $left $y
        $inst setPlacementStatus LOCKED
        incr left [$master getWidth]
        lappend members $inst
      }
      set stretches($y) [subtract $stretches($y) $x [expr {$x + $cluster_width}]]
    }
    foreach inst $members {
      foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
          continue
        }
        if {[$iterm isInputSignal]} {
          $iterm connect $tie_net
        } elseif {[string match TIELO* [[$inst getMaster] getName]]} {
          $iterm connect $tie_net
        }
      }
      # Repair would size the gates and share out the ties. The flop is left free, because a dont_touch register
      # stops the tree builder, and its pins on the held tie net keep it out of every repair.
      if {![string match DFF* [[$inst getMaster] getName]]} {
        $inst setDoNotTouch 1
      }
      incr cells
    }
    $tie_net setDoNotTouch 1
    incr clusters
  }
}
global_connect

set total [llength [$block getInsts]]
puts [format "spares: %d clusters of %d cells at a %.1f um pitch, %d grid points without room, %.2f%% of %d cells" \
  $clusters [expr {$clusters ? $cells / $clusters : 0}] $pitch $empty [expr {100.0 * $cells / $total}] $total]
