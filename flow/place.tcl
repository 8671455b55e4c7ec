# Setup is repaired once on the placed design, ahead of the clock tree, because the placer sizes only what it
# moves and leaves weak drivers on long wires. Hold waits for the tree.
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
check_placement -verbose
