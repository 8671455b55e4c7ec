GATESYN ?= gatesyn
LAYPNR ?= /usr/local/bin/laypnr
POPPY ?= poppy
EQCHECK ?= eqcheck

# synthesis of the whole design into one flat netlist
synth_command = $(GATESYN) --run-record $(1).run.json $(IBUF_ROOT)/tools/synth.tcl

# Stages of the layout flow, with the tree builder's own bounds on skew and on the slew at clock pins (ps), and no
# copies of the 18 clock muxes. After the detailed route a hook of the router's own evens out the trees and
# repairs timing on extracted wires.
PNR_CTS_OPTIONS = -max_skew 30 -max_slew 60 -no_gate_clones
pnr_hooks = $(IBUF_ROOT)/tools/route_repair.tcl
pnr_variables = OPENROAD_EXE=$(LAYPNR) PNR_TOOL=laypnr PNR_CTS_OPTIONS="$(PNR_CTS_OPTIONS)" \
  POST_DETAIL_ROUTE_TCL=$(IBUF_ROOT)/tools/route_repair.tcl

# a single script on a saved database
pnr_script = $(LAYPNR) -no_splash -threads $(or $(THREADS),8) -exit

# equivalence of a netlist of the flow with the RTL: netlist, work folder, hints of synthesis
equivalence_command = $(IBUF_ROOT)/tools/equivalence.sh
