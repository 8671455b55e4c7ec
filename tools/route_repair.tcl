# every extraction here counts the vias
source $::env(IBUF_FLOW)/cut_resistance.tcl
set extraction [list -ext_model_file $::env(RCX_RULES)]

# Leaf nets of the gated packer branches come out longer than the tree builder foresaw, so the trees are evened
# out again on their routed wires. Rounds are judged by skew, since the repair below mends the slack they cost.
repair_clock_tree -max_skew 30 -max_slew 60 -useful_skew 0 -judge_by skew -rounds 4 -extract_args $extraction

# Root nets under clock gates that routing left wide are split on wires extracted for the timer
# (flow/gate_split.tcl), ahead of the repair, which mends the slack that this moves.
extract_parasitics -for_timing {*}$extraction
set ::gate_split_pass routed
source $::env(IBUF_FLOW)/gate_split.tcl

# both modes, for the trim and the repairs
source $::env(IBUF_FLOW)/shift_mode.tcl

# Gated groups and lockup latches still outside the core tree's window are trimmed in three rounds on extracted
# wires (flow/clock_trim.tcl), and a fourth takes back the changes that came out worse. The trim comes ahead of the
# first repair, so that hold is padded against the tree as it stays.
set ::clock_trim_window $::env(CLOCK_TRIM_WINDOW)
set ::clock_trim_lockup_slew $::env(CLOCK_TRIM_LOCKUP_SLEW)
foreach round {1 2 3 4} {
  extract_parasitics -for_timing {*}$extraction
  set ::clock_trim_round $round
  set ::clock_trim_verify_only [expr {$round == 4}]
  source $::env(IBUF_FLOW)/clock_trim.tcl
}

# The port budgets count from the mean clock arrival, which the tree repair, the splits and the trims move, so
# both modes' constraints are read again ahead of each repair.
proc read_constraints {} {
  set_mode func
  read_sdc $::env(IBUF_SDC)
  set_mode shift
  read_sdc -mode shift $::env(IBUF_SHIFT_SDC)
  set_mode func
}

# Setup to the flow's margin and hold to 3 ps, on extracted wires, in both modes. Hold is repaired only here, and
# again below where the second split moves clocks.
read_constraints
repair_routed_timing -setup_margin $::env(ROUTED_SETUP_MARGIN) -hold_margin 3 -extract_args $extraction \
  -repair_args {-skip_last_gasp}

# The repair routes again around its cells, which can leave other root nets wide: they are split in a second
# pass, and its moves repaired the same way.
extract_parasitics -for_timing {*}$extraction
set ::gate_split_pass repaired
source $::env(IBUF_FLOW)/gate_split.tcl
read_constraints
repair_routed_timing -setup_margin $::env(ROUTED_SETUP_MARGIN) -hold_margin 3 -extract_args $extraction \
  -repair_args {-skip_last_gasp}

# Cells with slack to spare go to higher thresholds, in both modes, timed on the routed wires extracted here for
# the timer, since the repair leaves its own working parasitics behind.
extract_parasitics -for_timing {*}$extraction
source $::env(IBUF_FLOW)/vt_swap.tcl
