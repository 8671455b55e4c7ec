proc fail_to_run {message} {
  puts stderr "cannot run: $message"
  exit 2
}

foreach name {HANDOFF_LEFS HANDOFF_LEF HANDOFF_LIBS HANDOFF_LIB HANDOFF_SDC HANDOFF_FLAT HANDOFF_SIGNOFF_FLAT
              HANDOFF_MODE HANDOFF_CORNER HANDOFF_TOLERANCE HANDOFF_WORK HANDOFF_REPORT} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    fail_to_run "$name is not set"
  }
}
foreach file [list {*}$::env(HANDOFF_LEFS) $::env(HANDOFF_LEF) {*}$::env(HANDOFF_LIBS) $::env(HANDOFF_LIB) \
                $::env(HANDOFF_SDC) $::env(HANDOFF_FLAT) $::env(HANDOFF_SIGNOFF_FLAT)] {
  if {![file readable $file]} {
    fail_to_run "$file cannot be read"
  }
}
set tolerance $::env(HANDOFF_TOLERANCE)
set work $::env(HANDOFF_WORK)
file mkdir $work

# technology, cells and the block's abstract
foreach file $::env(HANDOFF_LEFS) {
  read_lef $file
}
read_lef $::env(HANDOFF_LEF)
foreach library $::env(HANDOFF_LIBS) {
  read_liberty $library
}
read_liberty $::env(HANDOFF_LIB)

# ports of the abstract, with each bus rebuilt from its bits, and each one held against the model
set master [[ord::get_db] findMaster dalkeith_ibuf]
if {$master eq "NULL"} {
  fail_to_run "$::env(HANDOFF_LEF) has no macro dalkeith_ibuf"
}
set model [sta::find_liberty_cell dalkeith_ibuf]
if {$model eq "NULL" || $model eq ""} {
  fail_to_run "$::env(HANDOFF_LIB) has no cell dalkeith_ibuf"
}
set buses {}
set unmodelled {}
foreach terminal [$master getMTerms] {
  if {[$terminal getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$terminal getName]
  if {[$model find_liberty_port $name] eq "NULL"} {
    lappend unmodelled $name
  }
  set direction [string tolower [$terminal getIoType]]
  if {[regexp {^(\w+)\[(\d+)\]$} $name -> base bit]} {
    set width [expr {max($bit + 1, [dict exists $buses $base] ? [lindex [dict get $buses $base] 1] : 0)}]
    dict set buses $base [list $direction $width]
  } else {
    dict set buses $name [list $direction 0]
  }
}

# a top with the block's own port names, so that the hand-off SDC reads on it as it stands
set declarations {}
set connections {}
dict for {name entry} $buses {
  lassign $entry direction width
  lappend declarations "  $direction [expr {$width > 0 ? "\[[expr {$width - 1}]:0\] " : ""}]$name;"
  lappend connections "    .$name\($name\)"
}
set top_file [file join $work handoff_top.v]
set output [open $top_file w]
puts $output "module handoff_top ([join [dict keys $buses] {, }]);"
puts $output [join $declarations "\n"]
puts $output "  dalkeith_ibuf u_block (\n[join $connections ",\n"]\n  );"
puts $output "endmodule"
close $output
read_verilog $top_file
link_design handoff_top

# floorplan with the block placed 10 um inside the die
set width [ord::dbu_to_microns [$master getWidth]]
set height [ord::dbu_to_microns [$master getHeight]]
initialize_floorplan -die_area [list 0 0 [expr {$width + 20}] [expr {$height + 20}]] \
  -core_area [list 5 5 [expr {$width + 15}] [expr {$height + 15}]] -site asap7sc7p5t
set block [ord::get_db_block]
set instance [$block findInst u_block]
$instance setLocation [ord::microns_to_dbu 10] [ord::microns_to_dbu 10]
$instance setPlacementStatus FIRM

# what the abstract holds: pins and obstructions by layer, supplies and antenna data
set pin_layers {}
set supply_pins {}
foreach terminal [$master getMTerms] {
  foreach pin [$terminal getMPins] {
    foreach box [$pin getGeometry] {
      set layer [[$box getTechLayer] getName]
      if {[$terminal getSigType] in {POWER GROUND}} {
        dict incr supply_pins "[$terminal getName] $layer"
      } else {
        dict incr pin_layers $layer
      }
    }
  }
}
set input [open $::env(HANDOFF_LEF)]
set antenna_lines [regexp -all -line {^\s*ANTENNA} [read $input]]
close $input
set blocked {}
foreach box [$master getObstructions] {
  set layer [$box getTechLayer]
  if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
    lappend blocked [$layer getName]
  }
}
set abstract [list \
  "abstract\t[format %.2f $width] x [format %.2f $height] um, [dict size $buses] ports" \
  "signal pin shapes\t[join [lmap {layer count} $pin_layers { string cat "$layer $count" }] {, }]" \
  "supply pin shapes\t[join [lmap {key count} $supply_pins { string cat "$key $count" }] {, }]" \
  "routing layers blocked\t[join [lsort -unique -dictionary $blocked] { }]" \
  "antenna statements\t$antenna_lines" \
  "abstract pins missing from the model\t[llength $unmodelled] [lrange $unmodelled 0 9]"]
puts [join $abstract "\n"]

# The constraints of the flat block read on the top. Objects inside the block match nothing here, and the
# exceptions on them fall away, which the compared ports do not use.
read_sdc $::env(HANDOFF_SDC)

proc port_slack {port side} {
  set through [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
  set worst ""
  foreach path_end [find_timing_paths $through $port -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path_end slack]
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_property [get_property $path_end endpoint_clock] full_name]]
    }
  }
  return $worst
}

# port checks of the flat block, as rows of port, direction, side, clock and slack
proc read_flat {file} {
  set input [open $file]
  set lines [split [string trim [read $input]] "\n"]
  close $input
  set checks {}
  foreach line $lines {
    set fields [split $line "\t"]
    if {[llength $fields] != 5 || ![string is double -strict [lindex $fields 4]]} {
      fail_to_run "unparsed line in $file: $line"
    }
    dict set checks [lrange $fields 0 2] [lrange $fields 3 4]
  }
  if {[dict size $checks] == 0} {
    fail_to_run "$file holds no port checks"
  }
  return $checks
}
set flat [read_flat $::env(HANDOFF_FLAT)]
set signoff [read_flat $::env(HANDOFF_SIGNOFF_FLAT)]

# Each check of the flat block with the hand-off SDC is held against the same check with the sign-off
# constraints, and against the model on the top.
set rows {}
set misses [llength $unmodelled]
dict for {key entry} $flat {
  lassign $key name direction side
  lassign $entry clock flat_slack
  if {![dict exists $signoff $key]} {
    fail_to_run "the sign-off constraints give no $side check at $name"
  }
  lassign [dict get $signoff $key] signoff_clock signoff_slack
  set port [get_ports -quiet $name]
  if {[llength $port] != 1} {
    fail_to_run "the top has no port $name"
  }

  set verdict ok
  set sdc_difference [format %.2f [expr {$flat_slack - $signoff_slack}]]
  if {abs($sdc_difference) > $tolerance || $signoff_clock ne $clock} {
    set verdict miss
  }
  set worst [port_slack $port $side]
  if {$worst eq ""} {
    set model_slack none
    set model_difference none
    set verdict miss
  } else {
    lassign $worst model_slack model_clock
    set model_slack [format %.2f $model_slack]
    set model_difference [format %.2f [expr {$model_slack - $flat_slack}]]
    if {abs($model_difference) > $tolerance || $model_clock ne $clock} {
      set verdict miss
    }
  }
  if {$verdict eq "miss"} {
    incr misses
  }
  set check [dict get {input,max setup input,min hold output,max late output,min early} $direction,$side]
  lappend rows [join [list $name $check $clock $signoff_slack $flat_slack $sdc_difference $model_slack $model_difference \
    $verdict] "\t"]
}

set heading [join {port check clock sign-off hand-off difference model difference verdict} "\t"]
set report [list "# slack in ps, $::env(HANDOFF_MODE) mode at $::env(HANDOFF_CORNER), tolerance $tolerance ps" \
  {*}$abstract $heading {*}$rows]
set output [open $::env(HANDOFF_REPORT) w]
puts $output [join $report "\n"]
close $output
puts [join [list $heading {*}$rows] "\n"]

if {[llength $unmodelled] > 0} {
  puts "handoff check: $::env(HANDOFF_MODE) at $::env(HANDOFF_CORNER), [llength $unmodelled] pins of the abstract are not in the model"
}
if {$misses > [llength $unmodelled]} {
  puts "handoff check: $::env(HANDOFF_MODE) at $::env(HANDOFF_CORNER), [expr {$misses - [llength $unmodelled]}] of [llength $rows] port checks differ by more than $tolerance ps"
}
if {$misses > 0} {
  exit 1
}
puts "handoff check: $::env(HANDOFF_MODE) at $::env(HANDOFF_CORNER), [llength $rows] port checks within $tolerance ps"
