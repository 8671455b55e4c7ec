# clock nets keep a free track on each side on their own layers
create_ndr -name clock_double_spacing -spacing {M5 *2 M6 *2 M7 *2}
assign_ndr -ndr clock_double_spacing -all_clocks
