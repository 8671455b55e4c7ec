source constraints/shift.sdc

# the falling edge of scan_clk 30 ps late at its source, which moves only the lockup latches, since every other
# register of the mode takes the rising edge
set_clock_latency -source -fall 30 [get_clocks scan_clk]
