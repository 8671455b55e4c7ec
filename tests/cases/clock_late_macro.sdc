source constraints/func.sdc

# a heavy load on the clock nets of the lane stores' read clocks, which leaves every register where it was
set_load 150 [get_nets -of_objects [get_pins -hierarchical *u_store.u_macro/rclk]]
