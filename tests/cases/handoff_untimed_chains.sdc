# Bad input for the flat timing of the hand-off (scripts/handoff_flat.tcl): appended to the shift-mode hand-off
# constraints, it leaves no scan chain timed at its input, so the script must refuse (status 2).
set_false_path -from [get_ports scan_in*]
