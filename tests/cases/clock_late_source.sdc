source constraints/func.sdc

# a source latency on the core clock beyond the insertion limit
set_clock_latency -source 400 [get_clocks core_clk]
