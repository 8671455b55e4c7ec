# Shift mode as a second mode beside the functional one, at both corners, so that repair also pads the hold
# paths of scan shift. In shift mode the tester's inputs and the scan chain hops are timed against scan_clk
# through all 18 trees, which no functional constraint covers. The functional mode stays the mode of commands.
set ::clock_tree_built 1
set_mode func
read_sdc $::env(IBUF_SDC)
set_mode shift
define_scene shift_slow -mode shift -liberty $::env(SLOW_LIB_FILES)
define_scene shift_fast -mode shift -liberty $::env(FAST_LIB_FILES)
read_sdc -mode shift $::env(IBUF_SHIFT_SDC)
set_mode func
