# Cells with setup slack to spare go to the next higher threshold voltage (SLVT to LVT, then LVT to RVT) on the
# routed design. The flavours share footprint and pin shapes, so no wire changes. A swap that takes a setup path
# below VT_SWAP_MARGIN, a hold endpoint below VT_SWAP_HOLD_MARGIN, or a pin past its slew or capacitance limit, in
# any scene, is taken back. An endpoint that was already under a margin may lose up to 0.5 ps, which covers the
# small shifts of clock leaves whose flops were swapped.

namespace eval vt_swap {}

proc vt_swap::setting {name default} {
  if {[info exists ::env($name)] && [string trim $::env($name)] ne ""} {
    return $::env($name)
  }
  return $default
}

# size, pin shapes and the obstructions on routing and cut layers, which leave out the threshold implants
proc vt_swap::abstract {master} {
  set terms {}
  foreach term [$master getMTerms] {
    set boxes {}
    foreach pin [$term getMPins] {
      foreach box [$pin getGeometry] {
        lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    lappend terms [list [$term getName] [$term getIoType] [$term getSigType] [lsort $boxes]]
  }
  set obstructions {}
  foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [$layer getType] in {ROUTING CUT}} {
      lappend obstructions [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return [list [$master getWidth] [$master getHeight] [lsort -index 0 $terms] [lsort $obstructions]]
}

# The timer gives scenes as objects or as names, depending on its version.
proc vt_swap::name {scene} {
  if {[catch {$scene name} name]} {
    return $scene
  }
  return $name
}

proc vt_swap::worst {pins property} {
  set worst 1e30
  foreach pin $pins {
    set slack [get_property $pin $property]
    if {[string is double -strict $slack] && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc vt_swap::object {name} {
  if {[string first / $name] < 0} {
    return [get_ports $name]
  }
  return [get_pins $name]
}

proc vt_swap::instance {pin} {
  if {[string first / [get_full_name $pin]] < 0} {
    return ""
  }
  return [get_full_name [get_cells -of_objects $pin]]
}

# endpoints under a slack, each with its worst slack over the scenes
proc vt_swap::endpoints {side limit scenes} {
  set result [dict create]
  foreach end [find_timing_paths -path_delay $side -slack_max $limit -group_path_count 1000000 \
                 -endpoint_path_count 1 -scenes $scenes] {
    set name [get_full_name [get_property $end endpoint]]
    set slack [get_property $end slack]
    if {![dict exists $result $name] || $slack < [dict get $result $name]} {
      dict set result $name $slack
    }
  }
  return $result
}

proc vt_swap::limit_pins {scenes file} {
  report_check_types -max_slew -max_capacitance -violators -scenes $scenes > $file
  set pins {}
  set stream [open $file]
  while {[gets $stream line] >= 0} {
    if {[regexp {^\s*(\S+)\s.*\(VIOLATED\)\s*$} $line -> pin]} {
      lappend pins $pin
    }
  }
  close $stream
  return [lsort -unique $pins]
}

# worst setup and hold slack, and the leakage of the standard cells, of each scene
proc vt_swap::summary {scenes} {
  set result {}
  foreach scene $scenes {
    set row [list $scene]
    foreach side {max min} {
      set worst ""
      foreach end [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 -scenes $scene] {
        set slack [get_property $end slack]
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
        }
      }
      lappend row $worst
    }
    # total, then sequential, combinational, clock, macro and pad, each as internal, switching, leakage, total
    set power [sta::design_power [sta::find_scene $scene]]
    lappend row [expr {1e3 * ([lindex $power 2] - [lindex $power 18])}]
    lappend result $row
  }
  return $result
}

proc vt_swap::undo {name} {
  upvar 1 swaps swaps held held current current
  set master_name [dict get $swaps $name]
  [[ord::get_db_block] findInst $name] swapMaster [[ord::get_db] findMaster $master_name]
  dict set current $name $master_name
  dict unset swaps $name
  dict set held $name 1
}

# swapped cells with a pin on the nets of these pins
proc vt_swap::neighbours {pins} {
  upvar 1 swaps swaps
  set result {}
  foreach pin $pins {
    foreach other [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin]] {
      set inst [vt_swap::instance $other]
      if {[dict exists $swaps $inst]} {
        lappend result $inst
      }
    }
  }
  return [lsort -unique $result]
}

# A late endpoint gives back the swapped cell of the slowest stage on its worst path, one at a time, and an early
# one the swapped cells at both of its ends. Failing that, the swapped cells on the nets of the clock pins at both
# ends go, whose pin loads move the clock leaves, and last those on any net of a cell of the path. The timer takes
# the worst slew over all inputs of a cell, so a slower side input also slows the path.
proc vt_swap::mend {endpoint side limit scenes} {
  upvar 1 swaps swaps held held current current
  set property [expr {$side eq "max" ? "slack_max" : "slack_min"}]
  set object [vt_swap::object $endpoint]
  while {[vt_swap::worst $object $property] < $limit} {
    set path [lindex [find_timing_paths -path_delay $side -to $object -group_path_count 1 -endpoint_path_count 1 \
                        -sort_by_slack -scenes $scenes] 0]
    if {$path eq ""} {
      return 0
    }
    set pins {}
    set chosen {}
    set slowest -1e30
    set previous ""
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      set inst [vt_swap::instance $pin]
      lappend pins $pin
      if {$side eq "max" && [dict exists $swaps $inst] && $previous ne "" && $arrival - $previous > $slowest} {
        set chosen [list $inst]
        set slowest [expr {$arrival - $previous}]
      }
      set previous $arrival
    }

    set start [vt_swap::instance [get_property $path startpoint]]
    set finish [vt_swap::instance $object]
    if {$side eq "min"} {
      foreach inst [list $start $finish] {
        if {[dict exists $swaps $inst]} {
          lappend chosen $inst
        }
      }
    }
    if {[llength $chosen] == 0} {
      set clock_pins {}
      foreach inst [list $start $finish] {
        if {$inst ne ""} {
          lappend clock_pins {*}[get_pins -quiet -of_objects [get_cells $inst] -filter "is_register_clock"]
        }
      }
      set chosen [vt_swap::neighbours $clock_pins]
    }
    if {[llength $chosen] == 0} {
      set cell_pins {}
      foreach inst [lsort -unique [lmap pin $pins {vt_swap::instance $pin}]] {
        if {$inst ne ""} {
          lappend cell_pins {*}[get_pins -of_objects [get_cells $inst]]
        }
      }
      set chosen [vt_swap::neighbours [concat $pins $cell_pins]]
    }
    if {[llength $chosen] == 0} {
      return 0
    }
    foreach inst [lsort -unique $chosen] {
      vt_swap::undo $inst
    }
  }
  return 1
}

# what broke, against the start: endpoint and limit pairs, and pins past a limit
proc vt_swap::broken {margins before scenes file} {
  set result {}
  foreach side {max min} {
    set margin [dict get $margins $side]
    set start [dict get $before $side]
    dict for {endpoint slack} [vt_swap::endpoints $side $margin $scenes] {
      set limit $margin
      if {[dict exists $start $endpoint]} {
        set limit [expr {min($margin, [dict get $start $endpoint] - 0.5)}]
      }
      if {$slack < $limit} {
        lappend result [list $side $endpoint $limit $slack]
      }
    }
  }
  foreach pin [vt_swap::limit_pins $scenes $file] {
    if {$pin ni [dict get $before limits]} {
      lappend result [list limit $pin]
    }
  }
  return $result
}

# settings in ps
set margins [dict create max [vt_swap::setting VT_SWAP_MARGIN 30] min [vt_swap::setting VT_SWAP_HOLD_MARGIN 3]]
# Synchronizer stages keep their threshold, since a slower flop resolves metastability more slowly.
set keep [vt_swap::setting VT_SWAP_KEEP {spare_* *_sync.stage*}]
set report [vt_swap::setting VT_SWAP_REPORT [file join [vt_swap::setting REPORTS_DIR .] 5_2_vt_swap.rpt]]
set limit_file [file rootname $report].limits
if {abs([sta::unit_scale time] / 1e-12 - 1.0) > 1e-6} {
  error "vt swap: the libraries do not give time in ps"
}
set started [clock seconds]
set block [ord::get_db_block]
set db [ord::get_db]
set scenes [lmap scene [sta::scenes] {vt_swap::name $scene}]
set steps {{SL L} {L R}}
# Each round takes the cells with this much slack over the margin, so that the cells of one path are spent in turn.
set thresholds {300 200 140 100 70 50 35 25 15 10}

# masters that can swap, with the masters that a first step brings in
set targets [dict create]
set refused {}
set pending [lsort -unique [lmap inst [$block getInsts] {[$inst getMaster] getName}]]
set seen [dict create]
while {[llength $pending] > 0} {
  set pending [lassign $pending master_name]
  dict set seen $master_name 1
  foreach step $steps {
    lassign $step from to
    if {![regexp "^(.+)_ASAP7_75t_${from}\$" $master_name -> base]} {
      continue
    }
    set master [$db findMaster $master_name]
    set target_name ${base}_ASAP7_75t_$to
    set target [$db findMaster $target_name]
    if {[$master getType] ne "CORE" || [llength [get_lib_cells -quiet */$master_name]] == 0} {
      continue
    }
    if {$target eq "NULL"} {
      lappend refused "$master_name: no $target_name in the database"
    } elseif {[llength [get_lib_cells -quiet */$target_name]] != [llength [get_lib_cells -quiet */$master_name]]} {
      lappend refused "$master_name: $target_name lacks Liberty in some corner"
    } elseif {[vt_swap::abstract $master] ne [vt_swap::abstract $target]} {
      lappend refused "$master_name: $target_name differs in size, pin shapes or obstructions"
    } else {
      dict set targets $master_name $target_name
      if {![dict exists $seen $target_name]} {
        lappend pending $target_name
      }
    }
  }
}

# Clock tree cells and clock gates of every mode, macros, physical cells and kept names stay as they are. A scene
# brings its mode along, and the clocks of a pin are those of the mode of commands.
set clock_cells [dict create]
set command_scene [vt_swap::name [sta::cmd_scene]]
foreach scene $scenes {
  set_scene $scene
  foreach pin [get_pins -of_objects [get_cells *] -filter "direction==output"] {
    if {[llength [get_property $pin clocks]] > 0} {
      dict set clock_cells [get_full_name [get_cells -of_objects $pin]] 1
    }
  }
}
set_scene $command_scene

set candidates {}
set current [dict create]
set constant_drivers 0
foreach inst [get_cells *] {
  set name [get_full_name $inst]
  set master_name [get_property $inst ref_name]
  if {[dict exists $clock_cells $name]} {
    continue
  }
  if {[get_property $inst is_clock_gate] || [get_property $inst is_macro] || [get_property $inst is_memory]} {
    continue
  }
  set db_inst [sta::sta_to_db_inst $inst]
  set kept [string match TIE* $master_name]
  foreach pattern $keep {
    if {[string match $pattern $name]} {
      set kept 1
    }
  }
  if {$kept} {
    continue
  }
  # Drivers of the nets that case analysis holds constant (the test controls) go to SLVT and stay there: the
  # timer gives those nets no slew, and sign-off holds them to the slew limit, which the repair's earlier swaps to
  # RVT broke by up to 137 ps and LVT still by 1.4 ps. They do not switch, so only their leakage rises. The trees
  # that the placement holds with dont_touch are swapped too.
  set constant 0
  foreach pin [get_pins -of_objects $inst -filter "direction==output"] {
    if {[sta::pin_sim_logic_value $pin] ne "X"} {
      set constant 1
    }
  }
  if {$constant} {
    if {[regexp {^(.*_ASAP7_75t_)(R|L)$} $master_name -> stem]} {
      set fast [[ord::get_db] findMaster ${stem}SL]
      if {$fast ne "NULL"} {
        set held [$db_inst isDoNotTouch]
        $db_inst setDoNotTouch 0
        $db_inst swapMaster $fast
        $db_inst setDoNotTouch $held
        incr constant_drivers
      }
    }
    continue
  }
  if {[$db_inst isDoNotTouch]} {
    continue
  }
  if {![dict exists $targets $master_name]} {
    continue
  }
  # the slack of a cell is that of its data pins, inputs too, for the setup time of a flop
  set pins [get_pins -of_objects $inst -filter "!is_register_clock"]
  lappend candidates [list $name $db_inst $pins]
  dict set current $name $master_name
}
set original $current

# starting point
set before [dict create]
foreach side {max min} {
  dict set before $side [vt_swap::endpoints $side [dict get $margins $side] $scenes]
}
dict set before limits [vt_swap::limit_pins $scenes $limit_file]
set summary_before [vt_swap::summary $scenes]

set held [dict create]
set rounds {}
foreach step $steps {
  lassign $step from to
  foreach threshold $thresholds {
    set floor [expr {[dict get $margins max] + $threshold}]
    # slacks first, since each swap would have the next query time the design again
    set chosen {}
    foreach candidate $candidates {
      lassign $candidate name db_inst pins
      set master_name [dict get $current $name]
      if {[dict exists $held $name] || ![string match *_ASAP7_75t_$from $master_name]
          || ![dict exists $targets $master_name]} {
        continue
      }
      if {[vt_swap::worst $pins slack_max] >= $floor} {
        lappend chosen [list $name $db_inst $master_name]
      }
    }
    set swaps [dict create]
    foreach item $chosen {
      lassign $item name db_inst master_name
      set target_name [dict get $targets $master_name]
      $db_inst swapMaster [$db findMaster $target_name]
      dict set current $name $target_name
      dict set swaps $name $master_name
    }
    set tried [dict size $swaps]

    # take back what broke a limit, until nothing does
    set faults {}
    for {set pass 0} {$tried > 0} {incr pass} {
      set faults [vt_swap::broken $margins $before $scenes $limit_file]
      if {[llength $faults] == 0 || $pass == 10} {
        break
      }
      foreach fault $faults {
        lassign $fault side object limit
        if {$side eq "limit"} {
          foreach inst [vt_swap::neighbours [list [get_pins $object]]] {
            vt_swap::undo $inst
          }
        } else {
          vt_swap::mend $object $side $limit $scenes
        }
      }
    }
    if {[llength $faults] > 0} {
      puts "vt swap: [llength $faults] limits still broken after $from to $to over $floor ps, so the round is taken back"
      foreach name [dict keys $swaps] {
        vt_swap::undo $name
      }
    }
    lappend rounds [list "$from to $to" $floor $tried [expr {$tried - [dict size $swaps]}]]
    puts "vt swap: $from to $to over $floor ps: $tried swapped, [expr {$tried - [dict size $swaps]}] taken back"
  }
}
file delete $limit_file

# The design must end within every limit that it began within, or the flow stops here.
set faults [vt_swap::broken $margins $before $scenes $limit_file]
file delete $limit_file

# cells by first and last flavour
set counts [dict create {SL to L} 0 {L to R} 0 {SL to R} 0]
dict for {name master_name} $current {
  regexp {_ASAP7_75t_([A-Z]+)$} [dict get $original $name] -> from
  regexp {_ASAP7_75t_([A-Z]+)$} $master_name -> to
  if {$from ne $to} {
    dict incr counts "$from to $to"
  }
}
set summary_after [vt_swap::summary $scenes]

set lines [list "Threshold swap after routing, setup margin [dict get $margins max] ps,\
                 hold margin [dict get $margins min] ps" ""]
lappend lines "[llength $candidates] cells could swap. Names kept: $keep. Drivers of constant nets set to SLVT: $constant_drivers." ""
lappend lines "| swap    | cells |"
dict for {key count} $counts {
  lappend lines [format "| %-7s | %5d |" $key $count]
}
lappend lines "" "Worst slack in ps, and leakage of the standard cells in mW, before and after:" ""
lappend lines "| scene      | setup before | setup after | hold before | hold after | leakage before | leakage after |"
foreach row_before $summary_before row_after $summary_after {
  lassign $row_before scene setup_before hold_before leakage_before
  lassign $row_after scene setup_after hold_after leakage_after
  lappend lines [format "| %-10s | %12.1f | %11.1f | %11.1f | %10.1f | %14.3f | %13.3f |" $scene $setup_before \
                   $setup_after $hold_before $hold_after $leakage_before $leakage_after]
}
lappend lines "" "| step    | slack over (ps) | swapped | taken back |"
foreach round $rounds {
  lassign $round step floor tried undone
  lappend lines [format "| %-7s | %15.0f | %7d | %10d |" $step $floor $tried $undone]
}
if {[llength $refused] > 0} {
  lappend lines "" "Masters that keep their threshold:" {*}$refused
}
if {[llength $faults] > 0} {
  lappend lines "" "Limits broken:"
  foreach fault [lrange $faults 0 49] {
    lappend lines "  $fault"
  }
}
lappend lines "" "vt swap: [expr {[clock seconds] - $started}] s"
set stream [open $report w]
puts $stream [join $lines \n]
close $stream
puts [join $lines \n]
if {[llength $faults] > 0} {
  error "vt swap: [llength $faults] limits broken that held before"
}
