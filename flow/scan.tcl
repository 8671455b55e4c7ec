set db [ord::get_db]
set block [ord::get_db_block]

# scan flops in the design, and whether global placement has run yet
set scan_flops {}
set plain_flops {}
set placed 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^SDF[HL]x} $master_name]} {
    lappend scan_flops $inst
    if {[$inst isPlaced]} {
      set placed 1
    }
  } elseif {[regexp {^DFF[HL]QNx[123]_} $master_name]} {
    lappend plain_flops $inst
  }
}

proc connect_pin {inst pin net} {
  [$inst findITerm $pin] connect $net
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net == "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# A net's clock root is found back through buffers, inverters and clock gates, at a clock mux or a port.
proc clock_root {net} {
  global clock_roots
  set start [$net getName]
  if {[info exists clock_roots($start)]} {
    return $clock_roots($start)
  }
  set root ""
  while {$root eq ""} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      set root [$net getName]
      break
    }
    set master_name [[$driver getMaster] getName]
    if {[regexp {clock_mux\.} [$driver getName]]} {
      set root [regsub {\.u_[a-z_]+$} [$driver getName] ""]
    } elseif {[regexp {^ICG} $master_name]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master_name]} {
      set net [[$driver findITerm A] getNet]
    } else {
      set root [$driver getName]
    }
  }
  set clock_roots($start) $root
  return $root
}

if {!$placed && [llength $scan_flops] == 0} {
  # After the floorplan every plain flop becomes its scan twin, with its name, drive, threshold and nets.
  # The reset synchronizers use the asynchronous flop, which has no twin, so they stay out of the chains.
  set scan_enable [[$block findBTerm scan_en] getNet]
  foreach inst $plain_flops {
    regexp {^DFF([HL])QNx([123])_ASAP7_75t_(.*)$} [[$inst getMaster] getName] -> edge drive vt
    set master [$db findMaster "SDF${edge}x${drive}_ASAP7_75t_$vt"]
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
      lappend nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $master $name]
    foreach {pin net} $nets {
      if {$net != "NULL"} {
        connect_pin $scan_inst $pin $net
      }
    }
    connect_pin $scan_inst SE $scan_enable
  }
  puts "scan: [llength $plain_flops] flops swapped for scan flops"

  # the exceptions on the old cells went with them
  read_sdc $::env(IBUF_SDC)

} elseif {$placed} {
  # After global placement the chains are laid by location, domain by domain, and cut into equal lengths.
  set chains $::env(SCAN_CHAINS)
  set limit $::env(SCAN_CHAIN_LIMIT)
  set first_stage {sync\.stage\\?\[0\\?\]|gray_sync\.stage\\?\[1\\?\]}
  set strip [ord::microns_to_dbu 5.0]

  foreach inst $scan_flops {
    set root [clock_root [[$inst findITerm CLK] getNet]]
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set column [expr {$x / $strip}]
    set key [expr {$column % 2 ? -$y : $y}]
    lappend domains($root) [list $column $key $inst]
  }

  # small domains first by name and the core domain last, each as a serpentine over 5 um columns
  set order {}
  foreach root [lsort -dictionary [array names domains]] {
    if {[llength $domains($root)] > [llength $scan_flops] / 2} {
      set core_root $root
    } else {
      lappend order $root
    }
  }
  lappend order $core_root
  set sequence {}
  foreach root $order {
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $domains($root)]] {
      lappend sequence [list [lindex $entry 2] $root]
    }
  }
  set length [expr {([llength $sequence] + $chains - 1) / $chains}]
  if {$length > $limit} {
    utl::warn FLW 910 "scan chains of $length flops exceed the limit of $limit"
  }

  set latch_master [$db findMaster DLLx1_ASAP7_75t_L]

  # The ports were buffered before the chains had loads, so each chain gets a buffer of its own at its scan_in
  # and scan_out pins. Given an output net the buffer drives it, else a new net that is returned.
  proc port_buffer {port input name {output ""}} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] $name]
    [$inst findITerm A] connect $input
    if {$output eq ""} {
      set output [odb::dbNet_create $block ${name}_y]
    }
    [$inst findITerm Y] connect $output
    set box [[lindex [$port getBPins] 0] getBBox]
    $inst setLocation [$box xMin] [$box yMin]
    $inst setPlacementStatus PLACED
    return $output
  }
  set report [open $::env(REPORTS_DIR)/3_scan_chains.txt w]
  for {set chain 0} {$chain < $chains} {incr chain} {
    set members [lrange $sequence [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]

    # A synchronizer stage other than the last must feed only the next one, so it neither ends a chain nor comes
    # right before a lockup latch. Such a member trades places with the nearest one before it in its own domain.
    for {set index 0} {$index < [llength $members]} {incr index} {
      lassign [lindex $members $index] inst root
      set next_root [lindex $members [expr {$index + 1}] 1]
      if {![regexp $first_stage [$inst getName]] || $next_root eq $root} {
        continue
      }
      for {set other [expr {$index - 1}]} {$other >= 0 && [lindex $members $other 1] eq $root} {incr other -1} {
        if {![regexp $first_stage [[lindex $members $other 0] getName]]} {
          set moved [lindex $members $index]
          lset members $index [lindex $members $other]
          lset members $other $moved
          break
        }
      }
    }

    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set net [$scan_in getNet]
    if {$net == "NULL"} {
      set net [odb::dbNet_create $block "scan_in\[$chain\]"]
      $scan_in connect $net
    }
    set net [port_buffer $scan_in $net scan_in_buffer_$chain]
    set previous ""
    set lockups 0
    foreach member $members {
      lassign $member inst root
      if {$previous ne "" && $root ne [lindex $previous 1]} {
        # lockup latch on the launching clock, open while it is low, where the chain changes domain
        set source [lindex $previous 0]
        set name "scan_lockup_${chain}_$lockups"
        set latch [odb::dbInst_create $block $latch_master $name]
        connect_pin $latch D $net
        connect_pin $latch CLK [[$source findITerm CLK] getNet]
        set net [odb::dbNet_create $block ${name}_q]
        connect_pin $latch Q $net
        set location [$source getLocation]
        $latch setLocation [lindex $location 0] [lindex $location 1]
        $latch setPlacementStatus PLACED
        incr lockups
      }
      connect_pin $inst SI $net
      set net [pin_net $inst QN]
      set previous $member
    }

    # the output port loses the constant that the RTL gave it
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set old [$scan_out getNet]
    $scan_out disconnect
    set out_net [odb::dbNet_create $block "scan_out_$chain"]
    $scan_out connect $out_net
    port_buffer $scan_out $net scan_out_buffer_$chain $out_net
    if {$old != "NULL" && [llength [$old getITerms]] <= 1 && [llength [$old getBTerms]] == 0} {
      foreach iterm [$old getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $old
    }
    puts $report [list $chain [llength $members] $lockups [[lindex $members 0 0] getName] [[lindex $members end 0] getName]]
  }
  close $report
  global_connect
  read_sdc $::env(IBUF_SDC)
  puts "scan: [llength $sequence] flops in $chains chains of up to $length"

  # spare cells, placed once the chains are laid and before legalization
  source $::env(IBUF_FLOW)/spares.tcl
}
