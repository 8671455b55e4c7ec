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
place_names := PLACE_% GPL_% CELL_PAD_% DETAIL_PLACEMENT_ARGS ENABLE_DPO DPO_% %_GLOBAL_PLACE_TCL %_RESIZE_TCL %_DETAIL_PLACE_TCL SCAN_CHAIN%
cts_names := CTS_% %_CTS_TCL SKIP_CTS_REPAIR_TIMING HOLD_SLACK_MARGIN SETUP_SLACK_MARGIN MIN_CLK_ROUTING_LAYER
route_names := %_GLOBAL_ROUTE_TCL %_DETAIL_ROUTE_TCL GLOBAL_ROUTE_ARGS DETAILED_ROUTE_% ROUTING_LAYER_ADJUSTMENT SKIP_ANTENNA_%
floorplan_names := $(filter-out $(synth_names) $(place_names) $(cts_names) $(route_names),$(config_names))
settings = $(foreach name,$(filter $(1),$(config_names)),$(name)=$($(name)))

.PHONY: FORCE
FORCE:

# synthesis
$(stamps)/synth.sum: FORCE
	$(call content_stamp,$@,$(RTL_LIST) $(rtl_sources) $(SDC_FILE) tools/synth.tcl tools/tools.mk,$(call settings,$(synth_names)))

$(netlist): $(stamps)/synth.sum
	@mkdir -p $(synth_dir)
	@echo "synthesis of $(DESIGN_NAME) into $@"
	@DESIGN_NAME=$(DESIGN_NAME) PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_OUTPUT=$@ SYNTH_REPORTS=$(synth_dir) \
	  SYNTH_THREADS=$(THREADS) SYNTH_VT="$(ASAP7_USE_VT)" SYNTH_MACROS="$(MACROS)" \
	  SYNTH_FILE_LIST=$(RTL_LIST) SYNTH_SDC=$(SDC_FILE) \
	  $(call synth_command,$(synth_dir)/synth) > $(synth_dir)/synth.log 2>&1 \
	  || { tail -n 40 $(synth_dir)/synth.log; exit 1; }
	@awk -f $(IBUF_ROOT)/mk/cell_summary.awk $(synth_dir)/synth_cells.txt | tee $(synth_dir)/synth_summary.txt

.PHONY: synth
synth: $(netlist)

# floorplan with netlist import, outline, pins, scan flops, macros, taps and grid
floorplan_hooks := $(wildcard flow/floorplan.tcl flow/pins.tcl flow/scan.tcl flow/macros.tcl flow/pdn.tcl)

$(stamps)/floorplan.sum: $(netlist) FORCE
	$(call content_stamp,$@,$(stamps)/synth.sum $(netlist) $(SDC_FILE) $(floorplan_hooks),$(call settings,$(floorplan_names)))

$(results)/2_floorplan.odb: $(stamps)/floorplan.sum
	$(orfs) do-yosys do-1_synth do-floorplan

.PHONY: floorplan
floorplan: $(results)/2_floorplan.odb

# placement, with the scan chains stitched after global placement
$(stamps)/place.sum: $(stamps)/floorplan.sum FORCE
	$(call content_stamp,$@,$(stamps)/floorplan.sum flow/scan.tcl flow/constraints.tcl flow/place.tcl,$(call settings,$(place_names)))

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

# later stages of the same flow
$(stamps)/cts.sum: $(stamps)/place.sum FORCE
	$(call content_stamp,$@,$(stamps)/place.sum $(wildcard flow/cts.tcl) flow/constraints.tcl,$(call settings,$(cts_names)))

$(results)/4_cts.odb: $(stamps)/cts.sum | $(results)/3_place.odb
	$(orfs) do-cts

$(stamps)/route.sum: $(stamps)/cts.sum FORCE
	$(call content_stamp,$@,$(stamps)/cts.sum $(wildcard flow/route.tcl),$(call settings,$(route_names)))

$(results)/5_route.odb: $(stamps)/route.sum | $(results)/4_cts.odb
	$(orfs) do-route

$(results)/6_final.gds: $(results)/5_route.odb
	$(orfs) do-finish

.PHONY: cts route gds
cts: $(results)/4_cts.odb
route: $(results)/5_route.odb
gds: $(results)/6_final.gds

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

CI_TARGETS += place-reports check-floorplan
