set extraction [list -ext_model_file $::env(RCX_RULES)]

# Leaf nets of the gated packer branches come out longer than the tree builder foresaw, so the trees are evened
# out again on their routed wires. Rounds are judged by skew, since the repair below mends the slack they cost.
repair_clock_tree -max_skew 30 -max_slew 60 -useful_skew 0 -judge_by skew -rounds 4 -extract_args $extraction

# Setup to the flow's margin and hold to 3 ps, on extracted wires, in both modes. This is the only hold repair.
source $::env(IBUF_FLOW)/shift_mode.tcl
repair_routed_timing -setup_margin $::env(ROUTED_SETUP_MARGIN) -hold_margin 3 -extract_args $extraction \
  -repair_args {-skip_last_gasp}

# Cells with slack to spare go to higher thresholds, in both modes, on wires extracted again: the repair leaves
# working parasitics behind, on which the swap's margin came out 7 ps short in the final report.
extract_parasitics {*}$extraction
source $::env(IBUF_FLOW)/vt_swap.tcl
