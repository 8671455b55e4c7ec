# times in ps, loads in fF

# core clock
set core_period 709.2
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 21 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# lane clocks, 156.25 MHz plus 100 ppm
set lanes {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15}
set lane_period 6399.3
foreach n $lanes {
  create_clock -name rxclk_$n -period $lane_period [get_ports "rxclk\[$n\]"]
  set_clock_uncertainty -setup 190 [get_clocks rxclk_$n]
  set_clock_uncertainty -hold 8 [get_clocks rxclk_$n]
}

# ahb clock
set ahb_period 2500.0
create_clock -name hclk -period $ahb_period [get_ports hclk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# test controls
# held low so that every clock mux passes its functional clock and every reset synchronizer follows its input
set_case_analysis 0 [get_ports test_mode]
# held low so that every scan flop takes its functional input and every clock gate follows its own enable
set_case_analysis 0 [get_ports scan_en]

# variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the macros have a typical view only, so their own delays carry 10% in place of 5%
set macro_cells [get_lib_cells {*/fakeram7_256x256 */fakeram7_256x32 */fakeregfile_64x64}]
set_timing_derate -early 0.90 -cell_delay $macro_cells
set_timing_derate -late 1.10 -cell_delay $macro_cells

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# port budgets
source /opt/signoff/sdc.tcl

# lanes, from the rxclk edge at the pin
foreach n $lanes {
  set lane_inputs [list "rx_valid\[$n\]"]
  for {set bit [expr {66 * $n}]} {$bit < 66 * $n + 66} {incr bit} {
    lappend lane_inputs "rx_data\[$bit\]"
  }
  set_input_delay -clock rxclk_$n -max 2900 [get_ports $lane_inputs]
  set_input_delay -clock rxclk_$n -min 400 [get_ports $lane_inputs]
}

# ahb-lite
set ahb_inputs [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set ahb_outputs [get_ports {hrdata[*] hreadyout hresp}]
set outside [at_mean_arrival hclk]
set_input_delay {*}$outside -max 1350 $ahb_inputs
set_input_delay {*}$outside -min 0 $ahb_inputs
set_output_delay {*}$outside -max 1250 $ahb_outputs
set_output_delay {*}$outside -min 0 $ahb_outputs

# egress stream and pause
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 320 [get_ports m_axis_tready]
set_input_delay {*}$outside -min 0 [get_ports m_axis_tready]
set egress_outputs [get_ports {m_axis_tvalid m_axis_tdata[*] m_axis_tkeep[*] m_axis_tlast m_axis_tdest[*] m_axis_tuser}]
set_output_delay {*}$outside -max 320 $egress_outputs
set_output_delay {*}$outside -min 0 $egress_outputs
set pause_outputs [get_ports {pause_req[*] pause_quanta[*]}]
set_output_delay {*}$outside -max 250 $pause_outputs
set_output_delay {*}$outside -min 0 $pause_outputs

# asynchronous resets
set reset_inputs [get_ports {core_rst_n lane_rst_n[*]}]
# both resets are asserted without a clock and reach only the asynchronous pins of reset synchronizers, which are
# bounded to one core period
set_max_delay $core_period -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs ;# the synchronizers time the release

# lane crossings
set launch [get_cells {g_lane[*].u_lane.u_write.write_gray[*}]
set capture [get_pins {g_lane[*].u_lane.u_read.u_write_gray_sync.stage[0]*/D}]
# the write pointers are Gray coded and bounded to the launch-to-capture limit of the specification, so that each
# one resolves within a core period
set_max_delay 700 -ignore_clock_latency -from $launch -to $capture
set_false_path -hold -from $launch -to $capture ;# a synchronizer input has no hold check

set launch [get_cells {g_lane[*].u_lane.u_read.read_gray[*}]
set capture [get_pins {g_lane[*].u_lane.u_write.u_read_gray_sync.stage[0]*/D}]
# the read pointers are Gray coded and bounded to the launch-to-capture limit of the specification, so that each
# one resolves within an rxclk period
set_max_delay 700 -ignore_clock_latency -from $launch -to $capture
set_false_path -hold -from $launch -to $capture ;# a synchronizer input has no hold check

set launch [get_cells {g_lane[*].u_lane.u_write.header[*}]
set capture [get_pins {g_lane[*].u_lane.u_read.fetch_header[*/D}]
# a sync header is written with the write pointer that covers it and fetched four core cycles after that pointer
# reaches the first synchronizer stage, so a bound of two core periods leaves two of margin
set_max_delay [expr {2 * $core_period}] -ignore_clock_latency -from $launch -to $capture
set_false_path -hold -from $launch -to $capture ;# rewritten only after the read pointer has passed it

set launch [get_cells {g_lane[*].u_rx_reset_sync.stage[1]*}]
set capture [get_pins {g_lane[*].u_lane.u_reset_status_sync.stage[0]*/D}]
# the lane reset status is a level taken by a two-stage synchronizer, bounded to one core period
set_max_delay $core_period -ignore_clock_latency -from $launch -to $capture
set_false_path -hold -from $launch -to $capture ;# a synchronizer input has no hold check

set launch [get_cells {g_lane[*].u_lane.u_write.overflow$*}]
set capture [get_pins {g_lane[*].u_lane.u_overflow_sync.stage[0]*/D}]
# the sticky overflow flag is a level taken by a two-stage synchronizer, bounded to one core period
set_max_delay $core_period -ignore_clock_latency -from $launch -to $capture
set_false_path -hold -from $launch -to $capture ;# a synchronizer input has no hold check

set launch [get_cells {g_lane[*].u_lane.clear_request$*}]
set capture [get_pins {g_lane[*].u_lane.u_write.u_clear_sync.stage[0]*/D}]
# the overflow clear request is a four-phase level taken by a two-stage synchronizer, bounded to one core period
set_max_delay $core_period -ignore_clock_latency -from $launch -to $capture
set_false_path -hold -from $launch -to $capture ;# a synchronizer input has no hold check

set launch [get_cells {g_lane[*].u_lane.u_write.u_clear_sync.stage[1]*}]
set capture [get_pins {g_lane[*].u_lane.u_clear_ack_sync.stage[0]*/D}]
# the overflow clear acknowledge is a four-phase level taken by a two-stage synchronizer, bounded to one core period
set_max_delay $core_period -ignore_clock_latency -from $launch -to $capture
set_false_path -hold -from $launch -to $capture ;# a synchronizer input has no hold check

# register handshake
set launch [get_cells {u_ahb.request$*}]
set capture [get_pins {u_regs.u_request_sync.stage[0]*/D}]
# the request is a four-phase level taken by a two-stage synchronizer, bounded to one core period
set_max_delay $core_period -ignore_clock_latency -from $launch -to $capture
set_false_path -hold -from $launch -to $capture ;# a synchronizer input has no hold check

set launch [get_cells {u_ahb.request_addr[* u_ahb.request_write$* u_ahb.request_wdata[*}]
set capture [get_pins {u_regs.access_addr[*/D u_regs.access_write$*/D u_regs.access_wdata[*/D}]
# address, write flag and write data are loaded with the request and held until the acknowledge falls, and the core
# loads them two cycles after the request reaches its synchronizer, so one core period leaves a period of margin
set_max_delay $core_period -ignore_clock_latency -from $launch -to $capture
set_false_path -hold -from $launch -to $capture ;# held while the core loads them

set launch [get_cells {u_regs.acknowledge$*}]
set capture [get_pins {u_ahb.u_acknowledge_sync.stage[0]*/D}]
# the acknowledge is a four-phase level taken by a two-stage synchronizer, bounded to one hclk period
set_max_delay $ahb_period -ignore_clock_latency -from $launch -to $capture
set_false_path -hold -from $launch -to $capture ;# a synchronizer input has no hold check

set launch [get_cells {u_regs.response_rdata[*}]
set capture [get_pins {u_ahb.hrdata[*/D}]
# read data is loaded with the acknowledge and held until the next request, and the slave loads it two cycles after
# the acknowledge reaches its synchronizer, so one hclk period leaves a period of margin
set_max_delay $ahb_period -ignore_clock_latency -from $launch -to $capture
set_false_path -hold -from $launch -to $capture ;# held while the slave loads it

set launch [get_cells {u_core_reset_sync.stage[1]*}]
set capture [get_pins {u_hreset_sync.stage[0]*/D}]
# the synchronized core reset reaches the slave as a level through a two-stage synchronizer, bounded to one hclk period
set_max_delay $ahb_period -ignore_clock_latency -from $launch -to $capture
set_false_path -hold -from $launch -to $capture ;# a synchronizer input has no hold check

# scan chains, once stitched
set lockup_latches [get_cells -quiet scan_lockup_*]
if {[llength $lockup_latches] > 0} {
  set scan_inputs [get_ports {scan_in[*]}]
  set scan_outputs [get_ports {scan_out[*]}]

  # the scan inputs carry nothing while scan_en is low, and are bounded to one core period because their chains
  # start on several clocks
  set_max_delay $core_period -ignore_clock_latency -from $scan_inputs
  set_false_path -hold -from $scan_inputs ;# never sampled in this mode

  # a lockup latch passes a chain from one clock to the next, which matters only while scan_en is high, so its
  # path is bounded to one core period
  set_max_delay $core_period -ignore_clock_latency -from $lockup_latches
  set_false_path -hold -from $lockup_latches ;# never sampled in this mode

  # the scan outputs carry only the chain tails, which hold no function in this mode, and are bounded to one core
  # period because their flops sit on several clocks
  set_max_delay $core_period -ignore_clock_latency -to $scan_outputs
  set_false_path -hold -to $scan_outputs ;# never sampled in this mode
}
