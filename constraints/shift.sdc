# times in ps, loads in fF

# scan clock
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 100 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# test controls
# held high so that every clock mux passes scan_clk and every reset synchronizer is held inactive
set_case_analysis 1 [get_ports test_mode]
# held high so that every scan flop shifts and every clock gate is open
set_case_analysis 1 [get_ports scan_en]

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

# port budgets, the tester on every timed port
source /opt/signoff/sdc.tcl

set tester_inputs [get_ports {core_rst_n lane_rst_n[*] rx_data[*] rx_valid[*] m_axis_tready hresetn hsel haddr[*] htrans[*]
                               hwrite hsize[*] hwdata[*] hready scan_in[*]}]
set outside [at_mean_arrival scan_clk]
set_input_delay {*}$outside -max 4000 $tester_inputs
set_input_delay {*}$outside -min 0 $tester_inputs
set_output_delay {*}$outside -max 4000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
