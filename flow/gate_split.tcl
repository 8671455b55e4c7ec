# Wide root nets under clock gates, split on their routed wires.
#
# Most packer word gates drive one buffer, whose net reaches every leaf buffer of the word; the word's 64 flops
# lie across a bank channel, so that net spans up to 170 um. On release 2.0's layout n13 such nets took up to
# 320 um of wire, and the inputs of their far leaves came 25 to 40 ps after those of their near ones: the latest
# registers of the core tree were there (67.6 ps of skew at SS against 60). Nets of the same span came out within
# 10 ps in one routing and 30 ps apart in the next, as the router chose their topology.
#
# On extracted wires, each such net whose leaf inputs lie more than 20 ps apart has its leaves split into groups
# that span at most 90 um (half the longer side of the box each time). The group of the earliest leaf stays on the
# root buffer; each other group gets a buffer of its own, of the root's kind, beside the root and fed from the
# gate, so that no leaf is a level deeper and each wire carries only its group's load. The nets whose pins change
# are routed again, with every other cell held in place. On n13 this put the split subtrees within 321 to 352 ps.
# Groups of 60 um gave the gate so many buffers to drive that its whole subtree came 20 ps later; a limit of 15 ps,
# or splitting every net that spans more than 90 um, gave more routing and a wider tree.
#
# ::gate_split_pass names the pass, and its new cells; ::gate_split_count tells how many buffers it added.
set block [ord::get_db_block]
set split_spread 20.0
set split_span 90.0

proc split_span_um {pins} {
  set xs {}
  set ys {}
  foreach iterm $pins {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  return [ord::dbu_to_microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
                                       [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}

proc split_groups {pins limit} {
  if {[llength $pins] <= 1 || [split_span_um $pins] <= $limit} {
    return [list $pins]
  }
  set points {}
  set xs {}
  set ys {}
  foreach iterm $pins {
    lassign [$iterm getAvgXY] found x y
    lappend points [list $iterm $x $y]
    lappend xs $x
    lappend ys $y
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $points]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_groups [lmap point [lrange $sorted 0 [expr {$half - 1}]] {lindex $point 0}] $limit] \
            [split_groups [lmap point [lrange $sorted $half end] {lindex $point 0}] $limit]]
}

set plans {}
foreach gate [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {![regexp {^ICG} [[$gate getMaster] getName]]} {
    continue
  }
  set gate_net [[$gate findITerm GCLK] getNet]
  set gate_loads {}
  foreach iterm [$gate_net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend gate_loads $iterm
    }
  }
  if {[llength $gate_loads] != 1} {
    continue
  }
  set root [[lindex $gate_loads 0] getInst]
  if {![regexp {^BUF} [[$root getMaster] getName]]} {
    continue
  }
  # leaf buffers alone on the root net
  set root_net [[$root findITerm Y] getNet]
  set leaves {}
  set times {}
  foreach iterm [$root_net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set leaf [$iterm getInst]
    if {[[$leaf getMaster] isBlock] || ![regexp {^BUF} [[$leaf getMaster] getName]]} {
      set leaves {}
      break
    }
    set arrival [get_property [get_pins [$leaf getName]/A] arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      utl::error FLW 951 "no clock arrival at [$leaf getName]/A"
    }
    lappend leaves $iterm
    lappend times $arrival
  }
  if {[llength $leaves] < 4} {
    continue
  }
  set earliest [tcl::mathfunc::min {*}$times]
  set latest [tcl::mathfunc::max {*}$times]
  if {$latest - $earliest <= $split_spread} {
    continue
  }
  set groups [split_groups $leaves $split_span]
  if {[llength $groups] < 2} {
    continue
  }
  lappend plans [list $gate $root $groups [lindex $leaves [lsearch -real -exact $times $earliest]] $earliest $latest]
}

set count 0
set touched {}
if {[llength $plans] > 0} {
  global_route -start_incremental
}
foreach plan $plans {
  lassign $plan gate root groups first earliest latest
  set gate_net [[$gate findITerm GCLK] getNet]
  lassign [$root getLocation] x y
  set made 0
  foreach group $groups {
    if {[lsearch -exact $group $first] >= 0} {
      continue
    }
    set buffer [odb::dbInst_create $block [$root getMaster] clkbuf_split_${::gate_split_pass}_$count]
    set net [odb::dbNet_create $block clknet_split_${::gate_split_pass}_$count]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $gate_net
    [$buffer findITerm Y] connect $net
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $net
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend touched $net
    incr count
    incr made
  }
  lappend touched $gate_net [[$root findITerm Y] getNet]
  puts [format "clock split: %s, leaf inputs %.1f to %.1f ps, %d groups, %d new buffers" [$gate getName] \
          $earliest $latest [llength $groups] $made]
}
if {[llength $plans] > 0} {
  # only the new buffers move: every other cell is locked while they are legalized
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![string match clkbuf_split_${::gate_split_pass}_* [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  global_connect
  foreach net [lsort -unique $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route -droute_end_iter 64 -verbose 0
}
set ::gate_split_count $count
puts "clock split, pass $::gate_split_pass: [llength $plans] gate root nets split, $count new buffers"
