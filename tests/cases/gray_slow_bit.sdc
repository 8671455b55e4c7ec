source constraints/func.sdc

# One bit of lane 3's write pointer is slowed tenfold, which spreads its bus past the limit.
set_timing_derate -late 10.0 -cell_delay [get_cells {g_lane[3].u_lane.u_write.write_gray[0]*}]
