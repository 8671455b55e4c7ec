GATESYN ?= gatesyn
LAYPNR ?= /usr/local/bin/laypnr
POPPY ?= poppy
EQCHECK ?= eqcheck

# synthesis of the whole design into one flat netlist
synth_command = $(GATESYN) --run-record $(1).run.json $(IBUF_ROOT)/tools/synth.tcl

# stages of the layout flow
pnr_variables = OPENROAD_EXE=$(LAYPNR) PNR_TOOL=laypnr

# a single script on a saved database
pnr_script = $(LAYPNR) -no_splash -exit
