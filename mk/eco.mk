# Releases 1.1 and 1.2 are functional patches, each taken into the routed database of the release before it. A
# release's patches apply in order to a copy of rtl/, tb/ and models/ under build/, which is synthesized with the
# release settings, and its stage edits the earlier release's final database, which stays as make builds it.
# ECO_NAME chooses the release that these rules build (eco1 for release 1.1, eco2 for release 1.2).
ECO_NAME ?= eco1
eco_start_eco1 := base
eco_start_eco2 := eco1
eco_patches_eco1 := eco/eco1.patch
eco_patches_eco2 := eco/eco1.patch eco/eco2.patch
eco_title_eco1 := release 1.1, layout e5: the cells of the ECO on release 1.0's placement
eco_title_eco2 := release 1.2, layout e9: the cells of the second ECO on release 1.1's placement
# new flops that one clock leaf may take in the stage, 0 for no bound as in release 1.1
eco_leaf_flops_eco1 := 0
eco_leaf_flops_eco2 := 2
ECO_START := $(eco_start_$(ECO_NAME))
ECO_LEAF_FLOPS := $(eco_leaf_flops_$(ECO_NAME))
ECO_PATCHES := $(eco_patches_$(ECO_NAME))
$(if $(ECO_START),,$(error ECO_NAME $(ECO_NAME) is not a release of this project))

eco_root := build/$(ECO_NAME)
eco_src := $(eco_root)/src
eco_stamps := $(FLOW_BUILD)/stamps/$(ECO_NAME)
eco_netlist := $(FLOW_BUILD)/synth/$(ECO_NAME)/$(DESIGN_NAME).v
eco_results := $(FLOW_BUILD)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/$(ECO_NAME)
eco_reports := $(FLOW_BUILD)/reports/$(PLATFORM)/$(DESIGN_NICKNAME)/$(ECO_NAME)
start_results := $(FLOW_BUILD)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/$(ECO_START)
start_netlist := $(FLOW_BUILD)/synth/$(ECO_START)/$(DESIGN_NAME).v
eco_sources := $(shell find rtl tb models -type f | sort)

# setup margin in ps of the repair of the new paths, near the worst slack of releases 1.0 and 1.1 (57 ps at SS)
ECO_SETUP_MARGIN := 45

eco_orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(IBUF_ROOT)/flow/config.mk \
  WORK_HOME=$(abspath $(FLOW_BUILD)) FLOW_VARIANT=$(ECO_NAME) NUM_CORES=$(THREADS) \
  SYNTH_NETLIST_FILES=$(abspath $(eco_netlist)) SDC_FILE=$(abspath $(SDC_FILE)) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) \
  ECO_LEAF_FLOPS=$(ECO_LEAF_FLOPS) $(pnr_variables)

# The recursive synthesis runs with the ECO's name as its variant, where the flow's own rules serve.
ifneq ($(VARIANT),$(ECO_NAME))

# patched copy, with its own file list and a design description for the sign-off configuration
$(eco_stamps)/source.sum: FORCE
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

# the earlier release's layout, built by its own rules
ifeq ($(ECO_START),base)
start_stamp := $(FLOW_BUILD)/stamps/base/finish.sum
else
start_stamp := $(FLOW_BUILD)/stamps/$(ECO_START)/stage.sum
start_command = $(MAKE) --no-print-directory eco-finish ECO_NAME=$(ECO_START)
$(start_results)/6_final.def: FORCE
	@$(start_command)
endif

# cones of the new and changed registers, as edits of the earlier release's database
$(eco_stamps)/cones.sum: $(eco_netlist) $(start_results)/6_final.def FORCE
	$(call content_stamp,$@,$(eco_stamps)/synth.sum $(start_stamp) flow/eco_cones.py,)

eco_lefs = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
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
.PHONY: eco-picture
eco-picture: $(eco_results)/6_final.def
	@mkdir -p $(eco_root)
	$(PICTURE_PYTHON) flow/placement_picture.py --def $< --start $(start_results)/6_final.def --lef "$(check_lefs)" \
	  --width 800 --title "$(eco_title_$(ECO_NAME))" --output $(eco_root)/eco_cells.png

.PHONY: eco-route eco-finish eco-gds eco
eco-route: $(eco_results)/5_route.odb
eco-finish: $(eco_results)/6_final.def
eco-gds: $(eco_results)/6_final.gds
eco: eco-gds

endif

# Release 1.2's targets from a make of release 1.1's: make eco2, make eco2-route, make test-eco2 and the like. CI
# takes release 1.2, the newest, through its function checks and the equivalence of its routed netlist.
ifeq ($(ECO_NAME),eco1)
eco2_targets := eco2 eco2-source eco2-synth eco2-route eco2-finish eco2-gds eco2-equivalence test-eco2 eco2-except eco2-picture
eco2_command = $(MAKE) --no-print-directory $(subst eco2,eco,$@) ECO_NAME=eco2
.PHONY: $(eco2_targets)
$(eco2_targets):
	@$(eco2_command)

CI_FUNCTION_TARGETS := test-eco2
CI_TARGETS += eco2-equivalence
endif
