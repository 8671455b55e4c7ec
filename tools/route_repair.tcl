set extraction [list -ext_model_file $::env(RCX_RULES)]

# Leaf nets of the gated packer branches come out longer than the tree builder foresaw, so the trees are evened
# out again on their routed wires. Rounds are judged by skew, since the repair below mends the slack they cost.
repair_clock_tree -max_skew 30 -max_slew 60 -judge_by skew -extract_args $extraction

# The last few ps of setup and hold, on extracted wires, in both modes.
source $::env(IBUF_FLOW)/shift_mode.tcl
repair_routed_timing -hold_margin 3 -extract_args $extraction
