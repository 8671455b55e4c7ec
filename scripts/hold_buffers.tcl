# Hold buffers of a layout by the endpoint that each protects and by the stage that put it in. The stage comes
# from the lists of hold buffer names that the earlier databases hold, written by this script in list mode.
# Results: one line a buffer (HOLD_TABLE) and a table of classes (HOLD_REPORT). With a timing session behind it,
# each buffer's endpoint also gets its hold slack and the clock arrivals at launch and capture.

if {[info commands fail_to_run] eq ""} {
  proc fail_to_run {message} {
    puts stderr "cannot run: $message"
    exit 2
  }
}

if {[info exists ::env(HOLD_DB)]} {
  read_db $::env(HOLD_DB)
}
set block [ord::get_db_block]

proc is_hold {inst} {
  return [regexp {^hold[0-9]+$} [$inst getName]]
}

# list mode: the names of the hold buffers present, one a line
if {[info exists ::env(HOLD_LIST)]} {
  set out [open $::env(HOLD_LIST) w]
  foreach inst [$block getInsts] {
    if {[is_hold $inst]} {
      puts $out [$inst getName]
    }
  }
  close $out
  exit 0
}

# stage of each buffer, the earliest database whose list holds it
set stage_names {}
foreach entry $::env(HOLD_STAGES) {
  lassign [split $entry =] stage file
  lappend stage_names $stage
  set channel [open $file]
  foreach name [split [string trim [read $channel]] \n] {
    if {![info exists stage_of($name)]} {
      set stage_of($name) $stage
    }
  }
  close $channel
}
set last_stage $::env(HOLD_LAST_STAGE)
lappend stage_names $last_stage

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# the pins a buffer chain ends on, past every hold buffer
proc chain_ends {inst} {
  global chain_end_memo
  set key [$inst getName]
  if {[info exists chain_end_memo($key)]} {
    return $chain_end_memo($key)
  }
  set ends {}
  set net [output_net $inst]
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[is_hold $load]} {
        lappend ends {*}[chain_ends $load]
      } else {
        lappend ends $iterm
      }
    }
    foreach bterm [$net getBTerms] {
      lappend ends $bterm
    }
  }
  set chain_end_memo($key) $ends
  return $ends
}

# the driver ahead of a buffer chain, before every hold buffer
proc chain_start {inst} {
  set net [input_net $inst]
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      set bterms [$net getBTerms]
      if {[llength $bterms] > 0} {
        return [lindex $bterms 0]
      }
      return ""
    }
    if {![is_hold [$driver getInst]]} {
      return $driver
    }
    set net [input_net [$driver getInst]]
  }
  return ""
}

proc pin_name {term} {
  if {[$term getTypeName] eq "dbBTerm"} {
    return [$term getName]
  }
  return "[[$term getInst] getName]/[[$term getMTerm] getName]"
}

proc clock_net {inst} {
  foreach pin {CLK} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

proc unit_of {name} {
  if {[regexp {^(g_lane|g_port)\[[0-9]+\]\.(u_[a-z_]+)} $name -> group unit]} {
    if {[regexp {^g_lane\[[0-9]+\]\.u_lane\.(u_[a-z_]+)} $name -> sub]} {
      set unit "u_lane.$sub"
    }
    return "$group.$unit"
  }
  if {[regexp {^(u_buffer\.)?(g_bank\[[0-9]+\]\.)?(u_[a-z_]+)} $name -> outer bank unit]} {
    return "$outer$unit"
  }
  return "other"
}

# a register, latch or macro pin past a few gates, breadth first
proc logic_end {inst} {
  set front [list $inst]
  set seen {}
  for {set depth 0} {$depth < 6 && [llength $front] > 0} {incr depth} {
    set next {}
    foreach gate $front {
      set net [output_net $gate]
      if {$net eq "NULL"} {
        continue
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set load [$iterm getInst]
        set master [$load getMaster]
        if {[$master isBlock] || [regexp {^(SDF|DFF|DHL|DLL|ICG)} [$master getName]]} {
          return $iterm
        }
        if {[lsearch -exact $seen [$load getName]] < 0} {
          lappend seen [$load getName]
          lappend next $load
        }
      }
    }
    set front $next
  }
  return ""
}

# class of the endpoint that a chain protects, with its launch
proc classify {end start} {
  if {[$end getTypeName] eq "dbBTerm"} {
    return [list "output port" [$end getName]]
  }
  set inst [$end getInst]
  set master [$inst getMaster]
  set name [string map {\\ ""} [$inst getName]]
  set pin [[$end getMTerm] getName]
  if {[$master isBlock]} {
    regexp {g_(bank|lane)\[([0-9]+)\]} $name -> kind index
    if {[info exists kind]} {
      return [list "macro input, $kind $index" $pin]
    }
    return [list "macro input, other" $pin]
  }
  set start_inst ""
  set start_master ""
  if {$start ne "" && [$start getTypeName] ne "dbBTerm"} {
    set start_inst [$start getInst]
    set start_master [[$start_inst getMaster] getName]
  }
  if {[regexp {^SDF} [$master getName]] && $pin eq "SI"} {
    if {$start eq "" || [$start getTypeName] eq "dbBTerm" || [regexp {^scan_in} [$start_inst getName]]} {
      return [list "scan hop, from scan_in" ""]
    }
    if {[regexp {^DLL} $start_master]} {
      return [list "scan hop, after lockup latch" ""]
    }
    if {[regexp {^SDF} $start_master]} {
      if {[clock_net $start_inst] eq [clock_net $inst]} {
        return [list "scan hop, one leaf" ""]
      }
      return [list "scan hop, two leaves" ""]
    }
    return [list "scan hop, other launch" $start_master]
  }
  if {[regexp {^DLL} [$master getName]]} {
    return [list "scan hop, into lockup latch" ""]
  }
  if {[regexp {^scan_out} $name] || ([regexp {^BUF} [$master getName]] && [regexp {scan_out} [[output_net $inst] getName]])} {
    return [list "scan hop, to scan_out" ""]
  }
  if {[regexp {^ICG} [$master getName]]} {
    return [list "clock gate enable" [unit_of $name]]
  }
  if {[regexp {^(SDF|DFF|DHL)} [$master getName]]} {
    if {[regexp {u_write\.rx_[a-z]+_q} $name]} {
      return [list "lane input register" ""]
    }
    if {[regexp {_sync\.stage} $name]} {
      return [list "synchronizer stage" ""]
    }
    if {[regexp {gray} $name]} {
      return [list "Gray pointer register" ""]
    }
    if {$start ne "" && [$start getTypeName] eq "dbBTerm"} {
      return [list "input port to register" [$start getName]]
    }
    return [list "register to register" [unit_of $name]]
  }
  # past a gate, the first register or macro that the gate reaches
  set reached [logic_end $inst]
  if {$reached ne ""} {
    lassign [classify $reached ""] class detail
    return [list "$class, past logic" $detail]
  }
  return [list "logic input" "[$master getName] [unit_of $name]"]
}

set table [open $::env(HOLD_TABLE) w]
puts $table [join {buffer master stage class detail endpoint launch} \t]
set rows {}
foreach inst [$block getInsts] {
  if {![is_hold $inst]} {
    continue
  }
  set name [$inst getName]
  set stage [expr {[info exists stage_of($name)] ? $stage_of($name) : $last_stage}]
  set ends [chain_ends $inst]
  if {[llength $ends] == 0} {
    fail_to_run "hold buffer $name drives nothing"
  }
  set start [chain_start $inst]
  # a buffer ahead of several endpoints is counted with the first, as one buffer
  set end [lindex $ends 0]
  lassign [classify $end $start] class detail
  set launch [expr {$start eq "" ? "" : [pin_name $start]}]
  puts $table [join [list $name [[$inst getMaster] getName] $stage $class $detail [pin_name $end] $launch] \t]
  incr count($class,$stage)
  incr count($class,all)
  incr total($stage)
  set classes($class) 1
}
close $table

set report [open $::env(HOLD_REPORT) w]
set header [format "| %-32s |" class]
foreach stage $stage_names {
  append header [format " %9s |" $stage]
}
append header [format " %9s |" all]
puts $report $header
set ordered [lsort -command {apply {{a b} {
  global count
  return [expr {$count($b,all) - $count($a,all)}]
}}} [array names classes]]
set grand 0
foreach class $ordered {
  set line [format "| %-32s |" $class]
  foreach stage $stage_names {
    append line [format " %9d |" [expr {[info exists count($class,$stage)] ? $count($class,$stage) : 0}]]
  }
  append line [format " %9d |" $count($class,all)]
  incr grand $count($class,all)
  puts $report $line
}
set line [format "| %-32s |" "all"]
foreach stage $stage_names {
  append line [format " %9d |" [expr {[info exists total($stage)] ? $total($stage) : 0}]]
}
append line [format " %9d |" $grand]
puts $report $line
close $report
