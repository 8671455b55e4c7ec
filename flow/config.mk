export IBUF_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
export IBUF_FLOW = $(IBUF_ROOT)/flow

export DESIGN_NAME = dalkeith_ibuf
export DESIGN_NICKNAME = dalkeith_ibuf
export PLATFORM = asap7

# libraries and corners
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export MACROS = fakeram7_256x256 fakeram7_256x32 fakeregfile_64x64
export ADDITIONAL_LEFS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# The regfile has no layout in the kit, and the project's own model of it is for simulation only.
export GDS_ALLOW_EMPTY = fake.*

# The platform's list would replace this one, so it is an override. It leaves the scan flops, clock gates and
# latches free, so that repair can size the flops that the scan swap puts in.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4*

# Every flop of synthesis must have a scan twin, which DFFHQx4 and DFFLQx4 lack. Scan flops, clock gates and
# latches come only from the scan swap, the lockups and the RTL.
export SYNTH_DONT_USE = $(DONT_USE_CELLS) SDF* ICG* DHLx* DLLx*

# synthesis
export SYNTH_NUM_CLASSES ?= 2
export SYNTH_EFFORT = high
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)
export SDC_FILE ?= $(IBUF_ROOT)/constraints/func.sdc
export IBUF_SDC = $(SDC_FILE)
export IBUF_SHIFT_SDC = $(IBUF_ROOT)/constraints/shift.sdc

# floorplan
export PRE_FLOORPLAN_TCL = $(IBUF_FLOW)/floorplan.tcl
export FOOTPRINT_TCL = $(IBUF_FLOW)/pins.tcl
export POST_FLOORPLAN_TCL = $(IBUF_FLOW)/scan.tcl
export MACRO_PLACEMENT_TCL = $(IBUF_FLOW)/macros.tcl
export PDN_TCL = $(IBUF_FLOW)/pdn.tcl
export FLOORPLAN_UTILIZATION = 62
export FLOORPLAN_ASPECT = 1.5
export FLOORPLAN_MARGIN = 2.16
# release 1.0's die, 328.86 x 219.24 um, which the chip takes as a drop-in
export FLOORPLAN_DIE_HEIGHT = 219.24
export LANE_CHANNEL = 7.02
export BANK_CHANNEL = 12.96
export LINK_CHANNEL = 7.02
export SOUTH_CHANNEL = 6.48
export CHANNEL_MOUTH = 4.32
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PIN_LAYERS_SIDES = M4 M6
export PIN_LAYERS_SOUTH = M5

# placement
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(IBUF_FLOW)/scan.tcl
export PRE_RESIZE_TCL = $(IBUF_FLOW)/constraints.tcl
export PRE_DETAIL_PLACE_TCL = $(IBUF_FLOW)/constraints.tcl
export POST_DETAIL_PLACE_TCL = $(IBUF_FLOW)/place.tcl
export SCAN_CHAINS = 32
# about 900 flops a chain, read as at most 10% over
export SCAN_CHAIN_LIMIT = 990
# spare cell clusters about 20 um apart over the standard-cell area, for metal-only fixes
export SPARE_PITCH = 20

# clock tree
export MIN_CLK_ROUTING_LAYER = M5
export PRE_CTS_TCL = $(IBUF_FLOW)/clock_prepare.tcl
# Leaves span at most 30 um, because the flops behind one packer clock gate spread over 100 um and across the
# bank channels, where longer leaves came out 100 ps slow once routed.
export CTS_ARGS = -buf_list {BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL} \
  -root_buf BUFx24_ASAP7_75t_SL -sink_clustering_max_diameter 30 -apply_ndr none $(PNR_CTS_OPTIONS)
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(IBUF_FLOW)/cts.tcl
# Hold margin of the repair on global routes. At 10 ps it padded about 1,100 scan hops between flops of one leaf,
# which the routed repair, at 3 ps, found it did not need.
export HOLD_SLACK_MARGIN = 5
export CTS_REPAIR_HOLD ?= 1
# leaves in each group of the scan restitch, and the farthest branch in um that may feed a macro clock buffer
export CTS_SCAN_BAND = 4
export CTS_MACRO_REACH = 40

# routing, with the scan clock legs timed again on the global routes
export PRE_GLOBAL_ROUTE_TCL = $(IBUF_FLOW)/global_route.tcl
export SCAN_CLOCK_LEAD = 15
export MAX_REPAIR_ANTENNAS_ITER_DRT = 3

# Decap cells put in after routing can break spacing to the wires over them, so the rows get plain fillers. The
# platform would add its decap cells to the list, hence the override.
override export FILL_CELLS = $(foreach vt,L SL,FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt))

# finish
export PRE_FINAL_REPORT_TCL = $(IBUF_FLOW)/final.tcl
