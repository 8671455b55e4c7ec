# The platform gives M8 and M9 no resistance, which stops the drop analysis of the final report. These are the
# values of the extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# the vias count in the final parasitics, as in those of the routed repair
source $::env(IBUF_FLOW)/cut_resistance.tcl
