# Port budgets count from the mean clock arrival, which the constraints can read only once the tree
# exists, so they are read again here and timing is repaired after that.
set ::clock_tree_built 1
read_sdc $::env(IBUF_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
