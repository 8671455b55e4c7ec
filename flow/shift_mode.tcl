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

# The lane input registers, which the tester's inputs reach against the mean scan_clk arrival, came out up to
# 10 ps short of hold in sign-off where this repair had met them with 3 ps to spare. The repair therefore gives
# their clock 20 ps more hold uncertainty than the constraints, and so to every register of the bus slave that
# takes a bus input: sign-off found its write data 0.7 ps short on n9, and its phase registers 2.4 ps short on m4,
# where the repair had left 3 ps. The mean arrival is taken when the constraints are read, and they are read again
# after the clock trim.
set_clock_uncertainty -hold 28 [get_pins {g_lane*.u_lane.u_write.rx_*_q*/CLK u_ahb.request_*/CLK u_ahb.phase_*/CLK
                                          u_ahb.state*/CLK u_ahb.hreadyout*/CLK u_ahb.hresp*/CLK}]
set_mode func
