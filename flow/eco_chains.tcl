read_db $::env(RESULTS_DIR)/5_route.odb
set block [ord::get_db_block]

# chain list of the patched layout, traced from each scan input through the buffers and inverters of the hops
proc chain_next {net} {
  set front [list $net]
  while {[llength $front] > 0} {
    set next {}
    foreach current $front {
      foreach iterm [$current getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SI" || ([string match scan_lockup_* [$inst getName]] && $pin eq "D") ||
            [string match scan_out_buffer_* [$inst getName]]} {
          return $inst
        }
        if {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
          lappend next [[$inst findITerm Y] getNet]
        }
      }
    }
    set front $next
  }
  return ""
}

set chains [open $::env(REPORTS_DIR)/3_scan_chains.txt w]
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set flops 0
  set lockups 0
  set first ""
  set last ""
  while {1} {
    set step [chain_next $net]
    if {$step eq "" || [string match scan_out_buffer_* [$step getName]]} {
      break
    }
    if {[string match scan_lockup_* [$step getName]]} {
      incr lockups
      set net [[$step findITerm Q] getNet]
    } else {
      incr flops
      if {$first eq ""} {
        set first [$step getName]
      }
      set last [$step getName]
      set net [[$step findITerm QN] getNet]
    }
  }
  puts $chains "$chain $flops $lockups [list $first] [list $last]"
}
close $chains

