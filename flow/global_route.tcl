# clock nets keep a free track on each side on their own layers
create_ndr -name clock_double_spacing -spacing {M5 *2 M6 *2 M7 *2}
assign_ndr -ndr clock_double_spacing -all_clocks

# The repair after global routing pads shift-mode hold as well. It is left out of the repair after the clock tree,
# because the scan clock legs are trimmed only after that repair.
source $::env(IBUF_FLOW)/shift_mode.tcl
