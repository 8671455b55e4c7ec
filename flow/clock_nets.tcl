# Nets of a tree, found from its root through the tree's buffers but never through a clock gate, each with the
# place of its driver, one load pin and whether registers hang on it.
proc tree_nets {root} {
  set nets {}
  set front [list $root]
  while {[llength $front] > 0} {
    set next {}
    foreach net $front {
      set driver ""
      set load ""
      set registers 0
      foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        set pin [[$iterm getMTerm] getName]
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
          continue
        }
        if {[regexp {^BUF} [$master getName]] && $pin eq "A"} {
          lappend next [[[$iterm getInst] findITerm Y] getNet]
        } elseif {[regexp {^(SDF|DFF)} [$master getName]] && $pin eq "CLK"} {
          incr registers
        }
        if {![$master isBlock]} {
          set load [[$iterm getInst] getName]/$pin
        }
      }
      if {$driver ne "" && $load ne ""} {
        set box [$driver getBBox]
        lappend nets [list $net [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
                        [get_property [get_pins $load] arrival_max_rise] $registers]
      }
    }
    set front $next
  }
  return $nets
}
