# A functional fix after release goes in as a metal-level ECO on the routed database of the release: its patches
# apply in order to a copy of rtl/, tb/ and models/ under build/, the copy is synthesized with the release settings,
# and the stage edits the release's final database, which stays as make builds it. ECO_PATCHES names the patches
# (none by default, so the targets stop), ECO_START_RESULTS the folder of the start database (by default this
# flow's own layout) and ECO_START_NETLIST its synthesized netlist.
ECO_NAME ?= eco
ECO_PATCHES ?=
ECO_START_RESULTS ?= $(results)
ECO_START_NETLIST ?= $(netlist)
ECO_START_STAMP ?= $(stamps)/finish.sum
# new flops that one clock leaf may take in the stage, 0 for no bound
ECO_LEAF_FLOPS ?= 2

eco_root := build/$(ECO_NAME)
eco_src := $(eco_root)/src
eco_stamps := $(FLOW_BUILD)/stamps/$(ECO_NAME)
eco_netlist := $(FLOW_BUILD)/synth/$(ECO_NAME)/$(DESIGN_NAME).v
eco_results := $(FLOW_BUILD)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/$(ECO_NAME)
eco_reports := $(FLOW_BUILD)/reports/$(PLATFORM)/$(DESIGN_NICKNAME)/$(ECO_NAME)
start_results := $(ECO_START_RESULTS)
start_netlist := $(ECO_START_NETLIST)
eco_sources := $(shell find rtl tb models -type f | sort)

# setup margin in ps of the repair of the new paths
ECO_SETUP_MARGIN ?= 45

eco_orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(IBUF_ROOT)/flow/config.mk \
  WORK_HOME=$(abspath $(FLOW_BUILD)) FLOW_VARIANT=$(ECO_NAME) NUM_CORES=$(THREADS) \
  SYNTH_NETLIST_FILES=$(abspath $(eco_netlist)) SDC_FILE=$(abspath $(SDC_FILE)) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) \
  ECO_LEAF_FLOPS=$(ECO_LEAF_FLOPS) $(pnr_variables)

# The recursive synthesis runs with the ECO's name as its variant, where the flow's own rules serve.
ifneq ($(VARIANT),$(ECO_NAME))

# patched copy, with its own file list and a design description for the sign-off configuration
$(eco_stamps)/source.sum: FORCE
	$(if $(ECO_PATCHES),,$(error give the ECO's patches in ECO_PATCHES))
	$(call content_stamp,$@,$(ECO_PATCHES) $(eco_sources) rtl/files.f design.json eco/design_json.py,)

$(eco_src)/rtl/files.f: $(eco_stamps)/source.sum
	rm -rf $(eco_src)
	mkdir -p $(eco_src)
	cp -r rtl tb models $(eco_src)/
	for patch in $(ECO_PATCHES); do patch -p1 --no-backup-if-mismatch -s -d $(eco_src) < $$patch || exit 1; done
	sed -e 's@^\([[:space:]]*\)rtl/@\1$(eco_src)/rtl/@' rtl/files.f > $@.new
	mv $@.new $@
	python3 eco/design_json.py design.json $(eco_src) > $(eco_root)/design.json

.PHONY: eco-source
eco-source: $(eco_src)/rtl/files.f

# the patched copy through the release's synthesis
$(eco_netlist): $(eco_src)/rtl/files.f FORCE
	@$(MAKE) --no-print-directory synth VARIANT=$(ECO_NAME) RTL_LIST=$(eco_src)/rtl/files.f

.PHONY: eco-synth
eco-synth: $(eco_netlist)

# the start layout, which this flow's rules build when it is their own
start_stamp := $(ECO_START_STAMP)

# cones of the new and changed registers, as edits of the earlier release's database
$(eco_stamps)/cones.sum: $(eco_netlist) $(start_results)/6_final.def FORCE
	$(call content_stamp,$@,$(eco_stamps)/synth.sum $(start_stamp) flow/eco_cones.py,)

eco_lefs = $(foreach tag,L SL R,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef) \
  $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
eco_liberty = $(foreach vt,$(ASAP7_USE_VT),$(foreach group,AO OA SIMPLE INVBUF, \
  $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*)))

$(eco_root)/stage/cones.tcl: $(eco_stamps)/cones.sum | $(start_results)/6_final.def
	@mkdir -p $(dir $@)
	python3 flow/eco_cones.py --start $(start_netlist) --patched $(eco_netlist) --lef $(eco_lefs) \
	  --liberty $(eco_liberty) --prefix $(ECO_NAME)_ \
	  --tcl $@.new --summary $(eco_root)/stage/cones.json
	mv $@.new $@

# the stage on the earlier release's final database: cones, sweep, placement, clock and scan, repair, routing and fill
$(eco_stamps)/stage.sum: $(eco_stamps)/cones.sum FORCE
	$(call content_stamp,$@,$(eco_stamps)/cones.sum flow/eco.tcl,$(call settings,$(later_names)) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_LEAF_FLOPS=$(ECO_LEAF_FLOPS))

$(eco_results)/5_route.odb: $(eco_stamps)/stage.sum | $(eco_root)/stage/cones.tcl
	@mkdir -p $(eco_results)
	cp $(start_results)/6_final.odb $(eco_results)/eco_0_start.odb
	cp $(start_results)/5_route.sdc $(eco_results)/eco_0_start.sdc
	cp $(start_results)/5_route.sdc $(eco_results)/5_route.sdc
	$(eco_orfs) run RUN_SCRIPT=$(IBUF_FLOW)/eco.tcl RUN_LOG_NAME_STEM=eco ECO_CONES=$(abspath $(eco_root)/stage/cones.tcl)

# chain list of the patched layout, for the scan shift check
$(eco_reports)/3_scan_chains.txt: $(eco_results)/5_route.odb flow/eco_chains.tcl
	$(eco_orfs) run RUN_SCRIPT=$(IBUF_FLOW)/eco_chains.tcl RUN_LOG_NAME_STEM=eco_chains

$(eco_results)/6_final.def: $(eco_results)/5_route.odb $(eco_reports)/3_scan_chains.txt
	$(eco_orfs) do-finish

$(eco_results)/6_final.gds: $(eco_results)/6_final.def
	$(eco_orfs) do-gds

# the ECO's last netlist against the patched RTL
.PHONY: eco-equivalence
eco-equivalence: $(eco_results)/6_final.def
	THREADS=$(THREADS) $(equivalence_command) $(eco_results)/6_final.v $(FLOW_BUILD)/equivalence-$(ECO_NAME) \
	  $(FLOW_BUILD)/synth/$(ECO_NAME)/stages $(eco_src)/rtl/files.f

# the sign-off command's function checks on the patched copy
.PHONY: test-eco
test-eco: $(eco_src)/rtl/files.f
	signoff run signoff/$(DESIGN_NAME)_$(ECO_NAME).toml --only $(FUNCTION_CHECKS) --out build/signoff/function-$(ECO_NAME)

# the except list of the ECO's sign-off configuration, from the stage's summary
.PHONY: eco-except
eco-except: $(eco_results)/5_route.odb
	python3 eco/frozen_except.py $(eco_root)/stage/cones.json $(eco_reports)/eco_summary.txt \
	  signoff/$(DESIGN_NAME)_$(ECO_NAME).except.toml


# placement of the ECO's layout by unit, with the cells that the ECO added drawn on top
ECO_TITLE ?= $(ECO_NAME): the cells of the ECO on the start layout's placement
.PHONY: eco-picture
eco-picture: $(eco_results)/6_final.def
	@mkdir -p $(eco_root)
	$(PICTURE_PYTHON) flow/placement_picture.py --def $< --start $(start_results)/6_final.def --lef "$(check_lefs)" \
	  --width 800 --title "$(ECO_TITLE)" --output $(eco_root)/eco_cells.png

.PHONY: eco-route eco-finish eco-gds eco
eco-route: $(eco_results)/5_route.odb
eco-finish: $(eco_results)/6_final.def
eco-gds: $(eco_results)/6_final.gds
eco: eco-gds

endif
