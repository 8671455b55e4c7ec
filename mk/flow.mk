VARIANT ?= base
RTL_LIST ?= rtl/files.f
FLOW_BUILD := build/flow

synth_dir := $(FLOW_BUILD)/synth/$(VARIANT)
netlist := $(synth_dir)/$(DESIGN_NAME).v
results := $(FLOW_BUILD)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/$(VARIANT)
reports := $(FLOW_BUILD)/reports/$(PLATFORM)/$(DESIGN_NICKNAME)/$(VARIANT)
stamps := $(FLOW_BUILD)/stamps/$(VARIANT)

# The list gives one source a line, from the project root, with // or # comments and +incdir+ lines.
rtl_sources = $(shell sed -e 's@//.*@@' -e 's@\#.*@@' $(RTL_LIST) 2>/dev/null | grep -v -e '^[[:space:]]*[-+]' -e '^[[:space:]]*$$')

orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(IBUF_ROOT)/flow/config.mk \
  WORK_HOME=$(abspath $(FLOW_BUILD)) FLOW_VARIANT=$(VARIANT) NUM_CORES=$(THREADS) \
  SYNTH_NETLIST_FILES=$(abspath $(netlist)) SDC_FILE=$(abspath $(SDC_FILE)) \
  $(pnr_variables)

# Stages restart on a change of content, not of dates. Each stamp holds a sum over the stage's files,
# its settings and the stamp of the stage before, and is rewritten only when that sum changes.
define content_stamp
	$(shell mkdir -p $(dir $(1)))$(file >$(1).settings,$(3))
	@sha256sum $(1).settings $(2) | sed 's@ .*/@ @' | sha256sum > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "$(notdir $(1)) changed"; fi
endef

config_names := $(shell sed -n 's/^\(override \)\{0,1\}export \([A-Za-z0-9_]*\).*/\2/p' flow/config.mk | sort -u)
synth_names := DESIGN_NAME ASAP7_USE_VT MACROS DONT_USE_CELLS SYNTH_%
place_names := PLACE_% GPL_% CELL_PAD_% DETAIL_PLACEMENT_ARGS ENABLE_DPO DPO_% %_GLOBAL_PLACE_TCL %_RESIZE_TCL %_DETAIL_PLACE_TCL SCAN_CHAIN% SPARE_% \
  SETUP_SLACK_MARGIN
cts_names := CTS_% %_CTS_TCL SKIP_CTS_REPAIR_TIMING HOLD_SLACK_MARGIN SETUP_SLACK_MARGIN MIN_CLK_ROUTING_LAYER
grt_names := %_GLOBAL_ROUTE_TCL GLOBAL_ROUTE_ARGS ROUTING_LAYER_ADJUSTMENT SKIP_INCREMENTAL_REPAIR SCAN_CLOCK_LEAD
droute_names := %_DETAIL_ROUTE_TCL DETAILED_ROUTE_% SKIP_ANTENNA_% MAX_REPAIR_ANTENNAS_% VT_SWAP_% ROUTED_SETUP_MARGIN CLOCK_TRIM_%
fill_names := FILL_CELLS %_FILLCELL_TCL
finish_names := %_FINAL_REPORT_TCL %_DENSITY_FILL_TCL USE_FILL GDS_%
later_names := $(cts_names) $(grt_names) $(droute_names) $(fill_names) $(finish_names)
floorplan_names := $(filter-out $(synth_names) $(place_names) $(later_names),$(config_names))
settings = $(foreach name,$(filter $(1),$(config_names)),$(name)=$($(name)))

.PHONY: FORCE
FORCE:

# synthesis
$(stamps)/synth.sum: FORCE
	$(call content_stamp,$@,$(RTL_LIST) $(rtl_sources) $(SDC_FILE) tools/synth.tcl,$(call settings,$(synth_names)) $(call synth_command,$(synth_dir)/synth))

$(netlist): $(stamps)/synth.sum
	@mkdir -p $(synth_dir)
	@echo "synthesis of $(DESIGN_NAME) into $@"
	@DESIGN_NAME=$(DESIGN_NAME) PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_OUTPUT=$@ SYNTH_REPORTS=$(synth_dir) \
	  SYNTH_THREADS=$(THREADS) SYNTH_VT="$(filter-out RVT,$(ASAP7_USE_VT))" SYNTH_MACROS="$(MACROS)" \
	  SYNTH_FILE_LIST=$(RTL_LIST) SYNTH_SDC=$(SDC_FILE) SYNTH_STAGES=$(synth_dir)/stages \
	  $(call synth_command,$(synth_dir)/synth) > $(synth_dir)/synth.log 2>&1 \
	  || { tail -n 40 $(synth_dir)/synth.log; exit 1; }
	@awk -f $(IBUF_ROOT)/mk/cell_summary.awk $(synth_dir)/synth_cells.txt | tee $(synth_dir)/synth_summary.txt

.PHONY: synth
synth: $(netlist)

# floorplan with netlist import, outline, pins, scan flops, macros, taps and grid
floorplan_hooks := $(wildcard flow/floorplan.tcl flow/pins.tcl flow/pins_release10.txt flow/scan.tcl flow/macros.tcl flow/pdn.tcl)

$(stamps)/floorplan.sum: $(netlist) FORCE
	$(call content_stamp,$@,$(stamps)/synth.sum $(netlist) $(SDC_FILE) $(floorplan_hooks),$(call settings,$(floorplan_names)))

$(results)/2_floorplan.odb: $(stamps)/floorplan.sum
	$(orfs) do-yosys do-1_synth do-floorplan

.PHONY: floorplan
floorplan: $(results)/2_floorplan.odb

# placement, with the scan chains stitched after global placement
$(stamps)/place.sum: $(stamps)/floorplan.sum FORCE
	$(call content_stamp,$@,$(stamps)/floorplan.sum flow/scan.tcl flow/spares.tcl flow/constraints.tcl flow/place.tcl,$(call settings,$(place_names)))

$(results)/3_place.odb: $(stamps)/place.sum | $(results)/2_floorplan.odb
	$(orfs) do-place

$(results)/3_place.odb.def: $(results)/3_place.odb
	$(orfs) 3_place.odb.def

$(reports)/3_place_timing.rpt: $(results)/3_place.odb
	$(orfs) run RUN_SCRIPT=$(IBUF_FLOW)/timing.tcl RUN_LOG_NAME_STEM=3_place_timing

$(reports)/3_place.png: $(results)/3_place.odb.def
	DEF_FILE=$(abspath $<) IMAGE_DIR=$(abspath $(reports)) QT_QPA_PLATFORM=offscreen \
	  openroad -threads $(THREADS) -no_splash -exit $(IBUF_FLOW)/picture.tcl > $(reports)/3_place_picture.log 2>&1 \
	  || { tail -n 20 $(reports)/3_place_picture.log; exit 1; }

.PHONY: place place-reports
place: $(results)/3_place.odb
place-reports: $(reports)/3_place_timing.rpt $(reports)/3_place.png

# floorplan and scan targets held against the placed design
.PHONY: check-floorplan
check-floorplan: $(results)/3_place.odb
	$(orfs) run RUN_SCRIPT=$(IBUF_FLOW)/check_floorplan.tcl RUN_LOG_NAME_STEM=3_check_floorplan

# clock tree with timing repair, then the scan clock legs timed in shift mode
$(stamps)/cts.sum: $(stamps)/place.sum FORCE
	$(call content_stamp,$@,$(stamps)/place.sum flow/clock_prepare.tcl flow/cts.tcl flow/clock_nets.tcl flow/gate_taps.tcl flow/macro_taps.tcl flow/scan_restitch.tcl flow/scan_clock.tcl \
	  flow/scan_clock_trim.tcl flow/constraints.tcl constraints/shift.sdc,$(call settings,$(cts_names)))

$(results)/4_cts.odb: $(stamps)/cts.sum | $(results)/3_place.odb
	$(orfs) do-4_1_cts
	$(orfs) run RUN_SCRIPT=$(IBUF_FLOW)/scan_clock_trim.tcl RUN_LOG_NAME_STEM=4_2_scan_clock \
	  TRIM_INPUT=4_1_cts.odb TRIM_OUTPUT=4_cts.odb

# global route with its repairs and the scan clock legs timed again, detailed route with antenna repair, and
# filler cells
$(stamps)/grt.sum: $(stamps)/cts.sum FORCE
	$(call content_stamp,$@,$(stamps)/cts.sum flow/global_route.tcl flow/shift_mode.tcl flow/scan_clock_trim.tcl,$(call settings,$(grt_names)))

$(results)/5_1_grt.odb: $(stamps)/grt.sum | $(results)/4_cts.odb
	$(orfs) do-5_1_grt
	$(orfs) run RUN_SCRIPT=$(IBUF_FLOW)/scan_clock_trim.tcl RUN_LOG_NAME_STEM=5_1_scan_clock \
	  TRIM_INPUT=5_1_grt.odb TRIM_OUTPUT=5_1_grt.odb

$(stamps)/droute.sum: $(stamps)/grt.sum FORCE
	$(call content_stamp,$@,$(stamps)/grt.sum $(pnr_hooks) flow/gate_split.tcl flow/clock_trim.tcl flow/cut_resistance.tcl flow/vt_swap.tcl,$(call settings,$(droute_names)) $(pnr_variables))

$(results)/5_2_route.odb: $(stamps)/droute.sum | $(results)/5_1_grt.odb
	$(orfs) do-5_2_route

$(stamps)/fill.sum: $(stamps)/droute.sum FORCE
	$(call content_stamp,$@,$(stamps)/droute.sum,$(call settings,$(fill_names)))

$(results)/5_route.odb: $(stamps)/fill.sum | $(results)/5_2_route.odb
	$(orfs) do-5_3_fillcell do-5_route do-5_route.sdc

# final database, DEF, netlist and parasitics, then the merged GDS
$(stamps)/finish.sum: $(stamps)/fill.sum FORCE
	$(call content_stamp,$@,$(stamps)/fill.sum flow/final.tcl flow/cut_resistance.tcl,$(call settings,$(finish_names)))

$(results)/6_final.def: $(stamps)/finish.sum | $(results)/5_route.odb
	$(orfs) do-finish

$(results)/6_final.gds: $(results)/6_final.def
	$(orfs) do-gds

$(reports)/6_final.png: $(results)/6_final.def
	DEF_FILE=$(abspath $<) IMAGE_DIR=$(abspath $(reports)) QT_QPA_PLATFORM=offscreen \
	  openroad -threads $(THREADS) -no_splash -exit $(IBUF_FLOW)/picture.tcl > $(reports)/6_final_picture.log 2>&1 \
	  || { tail -n 20 $(reports)/6_final_picture.log; exit 1; }

.PHONY: cts grt route finish gds final-picture
final-picture: $(reports)/6_final.png
cts: $(results)/4_cts.odb
grt: $(results)/5_1_grt.odb
route: $(results)/5_route.odb
finish: $(results)/6_final.def
gds: $(results)/6_final.gds

# router markers, unrouted nets, macros, supplies and slack held against the pending list
.PHONY: check-route
check-route: $(results)/5_route.odb
	$(orfs) run RUN_SCRIPT=$(IBUF_FLOW)/check_route.tcl RUN_LOG_NAME_STEM=5_check_route

# constraints and taps of the placed design, judged by the sign-off command
.PHONY: early-signoff
early-signoff: $(results)/3_place.odb.def
	signoff run signoff/$(DESIGN_NAME).toml --early $<

# the last netlist of the flow against the RTL
.PHONY: equivalence
equivalence: $(results)/6_final.def
	THREADS=$(THREADS) $(equivalence_command) $(results)/6_final.v $(FLOW_BUILD)/equivalence $(synth_dir)/stages

.PHONY: clean-flow
clean-flow:
	rm -rf $(FLOW_BUILD)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/$(VARIANT) $(FLOW_BUILD)/logs/$(PLATFORM)/$(DESIGN_NICKNAME)/$(VARIANT) \
	  $(reports) $(FLOW_BUILD)/objects/$(PLATFORM)/$(DESIGN_NICKNAME)/$(VARIANT) $(stamps) $(synth_dir)

define missing_target
.PHONY: $(1)
$(1):
	@echo "$(1): mk/$(1).mk is missing, so nothing runs for it" >&2
	@exit 1
endef

CI_TARGETS += place-reports check-floorplan early-signoff route check-route equivalence
