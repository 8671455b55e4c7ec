export IBUF_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
export IBUF_FLOW = $(IBUF_ROOT)/flow

export DESIGN_NAME = dalkeith_ibuf
export DESIGN_NICKNAME = dalkeith_ibuf
export PLATFORM = asap7

# Libraries and corners. RVT is loaded for the swap to higher thresholds after routing and barred from every
# earlier step.
export ASAP7_USE_VT = LVT SLVT RVT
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
# latches free, so that repair can size the flops that the scan swap puts in. RVT is kept from buffering and sizing
# until the swap after routing, but the repair's own threshold swaps take it from placement on.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* *_ASAP7_75t_R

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
# release 1.0's pins, for the drop-in
export PIN_PLACEMENT = $(IBUF_FLOW)/pins_release10.txt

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
# BUFx6f is left out: with 34 sinks a leaf of it took 43 ps, and the latest branches had four such stages.
export CTS_ARGS = -buf_list {BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL} \
  -root_buf BUFx24_ASAP7_75t_SL -sink_clustering_max_diameter 30 -apply_ndr none $(PNR_CTS_OPTIONS)
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(IBUF_FLOW)/cts.tcl
# Hold is repaired once, on extracted wires after routing (tools/route_repair.tcl, 3 ps). The repairs on the
# tree's placement estimate and on global routes put in 14,000 buffers where the routed repair alone needs about
# 10,000, and the surplus sat on setup paths (runs/build20.rst). The margin of -1 ns on global routes pads no
# endpoint there and leaves that stage its setup repair.
export HOLD_SLACK_MARGIN = -1000
export CTS_REPAIR_HOLD ?= 0
# Setup is repaired to 45 ps before the swap to higher thresholds, which keeps 35 ps, in every repair up to the
# routed one (a name of the project's own there, since the flow clears its own variables between stages).
export SETUP_SLACK_MARGIN = 45
# Setup repair leaves the clock tree alone: its last gasp moves register clocks, which took core_clk skew from 66
# to 80 ps with the margin above.
export SKIP_LAST_GASP = 1
export ROUTED_SETUP_MARGIN = $(SETUP_SLACK_MARGIN)
# leaves in each group of the scan restitch, and the farthest branch in um that may feed a macro clock buffer
export CTS_SCAN_BAND = 4
export CTS_MACRO_REACH = 40

# routing, with the scan clock legs timed again on the global routes, and gated clock groups and lockup latches
# that come out of the span of the core tree's ungated registers on routed wires, widened to this many ps, trimmed
# back
export CLOCK_TRIM_WINDOW = 55
# A lockup latch that the trim moves keeps at most this many ps of slew at its clock pin at the slow corner, on the
# router's extraction: 55 here is about 57 on the sign-off's and 49 at the typical corner, whose limit is 60 (layout k11)
export CLOCK_TRIM_LOCKUP_SLEW = 55
export PRE_GLOBAL_ROUTE_TCL = $(IBUF_FLOW)/global_route.tcl
export SCAN_CLOCK_LEAD = 15
export MAX_REPAIR_ANTENNAS_ITER_DRT = 3

# After the routed repair, cells with setup slack go to higher thresholds while every setup path keeps 35 ps,
# 15 ps above the release's target for later metal-only ECOs, and every hold endpoint its 3 ps.
export VT_SWAP_MARGIN = 35
export VT_SWAP_HOLD_MARGIN = 3

# Decap cells put in after routing can break spacing to the wires over them, so the rows get plain fillers. The
# platform would add its decap cells to the list, hence the override.
override export FILL_CELLS = $(foreach vt,L SL R,FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt))

# finish
export PRE_FINAL_REPORT_TCL = $(IBUF_FLOW)/final.tcl
