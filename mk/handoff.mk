# hand-off views of the routed block
HANDOFF_RESULTS ?= $(results)
HANDOFF_DIR ?= build/handoff
HANDOFF_LAYOUT ?= $(HANDOFF_RESULTS)
HANDOFF_WORK ?= $(HANDOFF_DIR)/work
HANDOFF_TOLERANCE_PS ?= 10

handoff := $(HANDOFF_DIR)
handoff_work := $(HANDOFF_WORK)
handoff_modes := func shift
handoff_corners := slow fast
handoff_tag_slow := SS
handoff_tag_fast := FF
handoff_cell_libs = $(foreach vt,$(ASAP7_USE_VT),$(foreach group,AO INVBUF OA SEQ SIMPLE, \
  $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_$(1)_nldm_2*)))
handoff_libs = $(call handoff_cell_libs,$(1)) $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
handoff_lefs := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,$(ASAP7_USE_VT),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(subst SLVT,SL,$(subst LVT,L,$(subst RVT,R,$(vt))))_1x_220121a.lef)

# the functional models keep their names, the shift models carry the mode
handoff_model_func = $(DESIGN_NAME)_$(1)
handoff_model_shift = $(DESIGN_NAME)_shift_$(1)

handoff_run = $(2) > $(handoff_work)/$(1).log 2>&1 || { tail -n 20 $(handoff_work)/$(1).log; exit 1; }

# Each mode and corner has its own SDC with the port budgets resolved against the layout, and a model written
# from that SDC without its driving cells. The abstract comes with the functional model at SS.
define handoff_views
$(handoff)/$(DESIGN_NAME)_$(1)_$(2).sdc: $(HANDOFF_RESULTS)/6_final.def constraints/$(1).sdc scripts/handoff_sdc.tcl
	@mkdir -p $(handoff_work)
	$(call handoff_run,$(1)_$(2)_sdc,HANDOFF_LIBS="$(call handoff_libs,$(handoff_tag_$(2)))" \
	  HANDOFF_DB=$(HANDOFF_RESULTS)/6_final.odb HANDOFF_SPEF=$(HANDOFF_RESULTS)/6_final.spef \
	  HANDOFF_SDC=constraints/$(1).sdc HANDOFF_CORNER=$(2) HANDOFF_LAYOUT="$(HANDOFF_LAYOUT)" HANDOFF_OUTPUT=$$@ \
	  $(pnr_script) scripts/handoff_sdc.tcl)

$(handoff_work)/$(1)_$(2)_views.sdc: $(handoff)/$(DESIGN_NAME)_$(1)_$(2).sdc
	sed '/^[[:space:]]*set_driving_cell/d' $$< > $$@

$(handoff)/$(call handoff_model_$(1),$(2)).lib: $(handoff_work)/$(1)_$(2)_views.sdc $(IBUF_FLOW)/handoff.tcl
	$(call handoff_run,$(1)_$(2)_model,HANDOFF_LIBS="$(call handoff_libs,$(handoff_tag_$(2)))" \
	  HANDOFF_DB=$(HANDOFF_RESULTS)/6_final.odb HANDOFF_SPEF=$(HANDOFF_RESULTS)/6_final.spef HANDOFF_SDC=$$< \
	  HANDOFF_LIBRARY=$(call handoff_model_$(1),$(2)) HANDOFF_LIB=$$@ \
	  $(if $(filter func_slow,$(1)_$(2)),HANDOFF_LEF=$(handoff)/$(DESIGN_NAME).lef) \
	  $(pnr_script) $(IBUF_FLOW)/handoff.tcl)
endef
$(foreach mode,$(handoff_modes),$(foreach corner,$(handoff_corners),$(eval $(call handoff_views,$(mode),$(corner)))))

$(handoff)/$(DESIGN_NAME).lef: $(handoff)/$(DESIGN_NAME)_slow.lib

$(handoff)/$(DESIGN_NAME).gds: $(HANDOFF_RESULTS)/6_final.gds
	@mkdir -p $(handoff)
	cp $< $@

# the database, netlist, parasitics and DEF come out of the same final step as the DEF
$(foreach kind,odb v spef def,$(handoff)/$(DESIGN_NAME).$(kind)): $(handoff)/$(DESIGN_NAME).%: $(HANDOFF_RESULTS)/6_final.def
	@mkdir -p $(handoff)
	cp $(HANDOFF_RESULTS)/6_final.$* $@

handoff_views := $(foreach kind,gds odb lef v spef def,$(handoff)/$(DESIGN_NAME).$(kind)) \
  $(foreach mode,$(handoff_modes),$(foreach corner,$(handoff_corners), \
    $(handoff)/$(DESIGN_NAME)_$(mode)_$(corner).sdc $(handoff)/$(call handoff_model_$(mode),$(corner)).lib))

.PHONY: handoff
handoff: $(handoff_views)

# The views are read as an integrator reads them, the flat block from netlist, parasitics and hand-off SDC in
# OpenSTA, and the abstract and the model on a small top in OpenROAD. The flat block is timed with the sign-off
# constraints as well, which needs the sign-off installation.
define handoff_flat
$(handoff_work)/flat_$(1)_$(2)_$(3).tsv: $(4) $(handoff)/$(DESIGN_NAME).v $(handoff)/$(DESIGN_NAME).spef scripts/handoff_flat.tcl
	@mkdir -p $(handoff_work)
	$(call handoff_run,flat_$(1)_$(2)_$(3),HANDOFF_LIBS="$(call handoff_libs,$(handoff_tag_$(2)))" \
	  HANDOFF_NETLIST=$(handoff)/$(DESIGN_NAME).v HANDOFF_SPEF=$(handoff)/$(DESIGN_NAME).spef HANDOFF_SDC=$(4) \
	  HANDOFF_MODE=$(1) HANDOFF_CORNER=$(2) HANDOFF_REPORT=$$@ \
	  sta -no_splash -threads $(THREADS) -exit scripts/handoff_flat.tcl)
endef
$(foreach mode,$(handoff_modes),$(foreach corner,$(handoff_corners), \
  $(eval $(call handoff_flat,$(mode),$(corner),handoff,$(handoff)/$(DESIGN_NAME)_$(mode)_$(corner).sdc)) \
  $(eval $(call handoff_flat,$(mode),$(corner),signoff,constraints/$(mode).sdc))))

# one comparison: mode, corner, model, report; status 1 is a miss, 2 a check that could not run
handoff_compare = HANDOFF_LEFS="$(handoff_lefs)" HANDOFF_LEF=$(handoff)/$(DESIGN_NAME).lef \
  HANDOFF_LIBS="$(call handoff_cell_libs,$(handoff_tag_$(2)))" HANDOFF_LIB=$(3) \
  HANDOFF_SDC=$(handoff)/$(DESIGN_NAME)_$(1)_$(2).sdc HANDOFF_FLAT=$(handoff_work)/flat_$(1)_$(2)_handoff.tsv \
  HANDOFF_SIGNOFF_FLAT=$(handoff_work)/flat_$(1)_$(2)_signoff.tsv HANDOFF_MODE=$(1) HANDOFF_CORNER=$(2) \
  HANDOFF_TOLERANCE=$(HANDOFF_TOLERANCE_PS) HANDOFF_WORK=$(handoff_work)/top HANDOFF_REPORT=$(4) \
  openroad -no_splash -threads $(THREADS) -exit scripts/handoff_check.tcl

handoff_check_inputs := $(handoff_views) $(foreach mode,$(handoff_modes),$(foreach corner,$(handoff_corners), \
  $(handoff_work)/flat_$(mode)_$(corner)_handoff.tsv $(handoff_work)/flat_$(mode)_$(corner)_signoff.tsv))

# one comparison in the recipe of the check, where any status but 0 is a miss
handoff_compare_step = $(call handoff_compare,$(1),$(2),$(handoff)/$(call handoff_model_$(1),$(2)).lib,$(handoff_work)/check_$(1)_$(2).rpt) \
  > $(handoff_work)/check_$(1)_$(2).log 2>&1 || status=1; \
  if [ -s $(handoff_work)/check_$(1)_$(2).rpt ]; then cat $(handoff_work)/check_$(1)_$(2).rpt >> $(handoff_work)/handoff_check.rpt; fi; \
  tail -n 1 $(handoff_work)/check_$(1)_$(2).log;

# every mode and corner is compared, and the first miss does not hide the others
.PHONY: handoff-check
handoff-check: $(handoff_check_inputs)
	@status=0; rm -f $(handoff_work)/handoff_check.rpt; \
	$(foreach mode,$(handoff_modes),$(foreach corner,$(handoff_corners),$(call handoff_compare_step,$(mode),$(corner)))) \
	echo "full table in $(handoff_work)/handoff_check.rpt"; exit $$status

# The check must miss on a model written without the block's derates (status 1, not 2).
.PHONY: handoff-check-case
handoff-check-case: $(handoff)/$(DESIGN_NAME).lef $(handoff_work)/func_slow_views.sdc tests/cases/handoff_underated_model.sdc \
  $(handoff_work)/flat_func_slow_handoff.tsv $(handoff_work)/flat_func_slow_signoff.tsv
	@mkdir -p $(handoff_work)/case
	cat $(handoff_work)/func_slow_views.sdc tests/cases/handoff_underated_model.sdc > $(handoff_work)/case/views.sdc
	$(call handoff_run,case/model,HANDOFF_LIBS="$(call handoff_libs,SS)" \
	  HANDOFF_DB=$(HANDOFF_RESULTS)/6_final.odb HANDOFF_SPEF=$(HANDOFF_RESULTS)/6_final.spef \
	  HANDOFF_SDC=$(handoff_work)/case/views.sdc HANDOFF_LIBRARY=$(DESIGN_NAME)_slow HANDOFF_LIB=$(handoff_work)/case/model.lib \
	  $(pnr_script) $(IBUF_FLOW)/handoff.tcl)
	@status=0; $(call handoff_compare,func,slow,$(handoff_work)/case/model.lib,$(handoff_work)/case/check.rpt) \
	  > $(handoff_work)/case/check.log 2>&1 || status=$$?; tail -n 1 $(handoff_work)/case/check.log; \
	if [ $$status -eq 1 ]; then echo "case handoff_underated_model: missed as expected"; \
	else echo "case handoff_underated_model: status $$status, not the expected miss"; exit 1; fi

# The chip takes every release as a drop-in, so the abstract must give the outline and pins of release 1.0,
# held as a pin list that scripts/lef_compare.py wrote from that release's abstract.
HANDOFF_PINS ?= tests/cases/release10_abstract.pins

.PHONY: handoff-lef-compare
handoff: handoff-lef-compare
handoff-lef-compare: $(handoff)/$(DESIGN_NAME).lef
	python3 scripts/lef_compare.py $(HANDOFF_PINS) $(handoff)/$(DESIGN_NAME).lef --report $(handoff)/lef_compare.txt
