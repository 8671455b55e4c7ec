CHECK_BUILD ?= build/checks
CHECK_VARIANT ?= $(or $(VARIANT),base)
check_results := build/flow/results/asap7/dalkeith_ibuf/$(CHECK_VARIANT)
check_reports := build/flow/reports/asap7/dalkeith_ibuf/$(CHECK_VARIANT)

# inputs, the routed layout by default
CHECK_DEF ?= $(check_results)/6_final.def
CHECK_SPEF_SLOW ?= $(CHECK_PARASITICS)
CHECK_SPEF_FAST ?= $(CHECK_PARASITICS)
CHECK_NETLIST ?= $(check_results)/6_final.v
CHECK_CHAIN_LIST ?= $(check_reports)/3_scan_chains.txt
CHECK_FUNC_SDC ?= constraints/func.sdc
CHECK_SHIFT_SDC ?= constraints/shift.sdc
CHECK_RTL_LIST ?= rtl/files.f
CHECK_TB_DIR ?= tb

# targets that the sign-off command does not measure
CLOCK_SKEW_LIMIT_PS := 60
CLOCK_INSERTION_LIMIT_PS := 380
GRAY_SPREAD_LIMIT_PS := 350
GRAY_LAUNCH_LIMIT_PS := 700
SLVT_LIMIT_PCT := 35

# tools
CHECK_SESSION ?= $(or $(pnr_script),openroad -no_splash -exit)
SIMULATE ?= tools/simulate.sh
CHECK_SECONDS ?= 1800
check_vts := $(or $(ASAP7_USE_VT),LVT SLVT)
check_platform := $(or $(PLATFORM_DIR),$(FLOW_HOME)/platforms/asap7)
check_macros := $(or $(MACROS),fakeram7_256x256 fakeram7_256x32 fakeregfile_64x64)

check_lefs := $(check_platform)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,$(check_vts),$(check_platform)/lef/asap7sc7p5t_28_$(subst SLVT,SL,$(subst LVT,L,$(subst RVT,R,$(vt))))_1x_220121a.lef) \
  $(foreach macro,$(check_macros),$(check_platform)/lef/$(macro).lef)

# Liberty of one corner (SS or FF), one file for each group and threshold
check_libs = $(foreach vt,$(check_vts),$(foreach group,AO INVBUF OA SEQ SIMPLE, \
  $(firstword $(wildcard $(check_platform)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_$(1)_nldm_*)))) \
  $(foreach macro,$(check_macros),$(check_platform)/lib/NLDM/$(macro).lib)

# Parasitics of the routed DEF extracted by OpenROAD with the platform's rules and via resistances, as the sign-off
# extracts them, for every layout session. The router's own SPEF put lockup latches 12 to 16 ps earlier. They are
# extracted again when the DEF or the scripts change content, and never build the layout.
CHECK_EXTRACT ?= openroad -no_splash -threads $(or $(THREADS),8) -exit
.PHONY: check-parasitics
check-parasitics:
	@test -s $(CHECK_DEF) || { echo "check-parasitics: no routed DEF at $(CHECK_DEF)"; exit 2; }
	@mkdir -p $(dir $(CHECK_PARASITICS))
	@sha256sum $(CHECK_DEF) scripts/extract_parasitics.tcl flow/cut_resistance.tcl | sed 's@ .*/@ @' > $(CHECK_PARASITICS).sum.new; \
	if [ -s $(CHECK_PARASITICS) ] && cmp -s $(CHECK_PARASITICS).sum.new $(CHECK_PARASITICS).sum; then \
	  rm $(CHECK_PARASITICS).sum.new; exit 0; fi; \
	echo "extracting the parasitics of $(CHECK_DEF) into $(CHECK_PARASITICS)"; \
	CHECK_LEFS="$(check_lefs)" CHECK_DEF=$(CHECK_DEF) CHECK_RCX_RULES=$(check_platform)/rcx_patterns.rules \
	  CHECK_SPEF_OUT=$(CHECK_PARASITICS).part PLATFORM_DIR=$(check_platform) timeout $(CHECK_SECONDS) $(CHECK_EXTRACT) \
	  scripts/extract_parasitics.tcl > $(dir $(CHECK_PARASITICS))extract.log 2>&1 \
	  || { tail -n 5 $(dir $(CHECK_PARASITICS))extract.log; rm -f $(CHECK_PARASITICS).sum.new; exit 2; }; \
	mv $(CHECK_PARASITICS).part $(CHECK_PARASITICS); mv $(CHECK_PARASITICS).sum.new $(CHECK_PARASITICS).sum

# one layout session: script, mode, corner, SDC, report, log
check_corner_lib = $(if $(filter slow,$(1)),SS,FF)
check_corner_spef = $(if $(filter slow,$(1)),$(CHECK_SPEF_SLOW),$(CHECK_SPEF_FAST))
layout_session = CHECK_LEFS="$(check_lefs)" CHECK_LIBS="$(call check_libs,$(call check_corner_lib,$(3)))" \
  CHECK_DEF=$(CHECK_DEF) CHECK_SPEF=$(call check_corner_spef,$(3)) CHECK_SDC=$(4) CHECK_MODE=$(2) CHECK_CORNER=$(3) \
  CHECK_REPORT=$(5) CHECK_SKEW_LIMIT=$(CLOCK_SKEW_LIMIT_PS) CHECK_INSERTION_LIMIT=$(CLOCK_INSERTION_LIMIT_PS) \
  CHECK_SPREAD_LIMIT=$(GRAY_SPREAD_LIMIT_PS) CHECK_LAUNCH_LIMIT=$(GRAY_LAUNCH_LIMIT_PS) \
  timeout $(CHECK_SECONDS) $(CHECK_SESSION) scripts/$(1).tcl > $(6) 2>&1

.PHONY: own-checks check-clock-tree check-gray check-latency check-vt-share check-xcheck check-scan-shift check-cases \
  check-loss-watch check-drop-saturation check-link-depth check-handoff-watch check-ahb-reset-skew

own_checks = check-clock-tree check-gray check-latency check-vt-share check-leakage check-xcheck check-scan-shift \
  handoff-check check-loss-watch check-drop-saturation check-link-depth check-handoff-watch check-ahb-reset-skew

# every check runs, and the first miss does not hide the others
own-checks:
	@status=0; for target in $(own_checks); do $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$target || status=1; done; \
	  if [ $$status -eq 0 ]; then echo "own checks: all passed"; else echo "own checks: some failed"; fi; exit $$status

# one session whose report joins a combined one: script, mode, corner, combined report
check_sdc_func = $(CHECK_FUNC_SDC)
check_sdc_shift = $(CHECK_SHIFT_SDC)
collect_session = report=$(CHECK_BUILD)/$(1)_$(2)_$(3).rpt; rm -f $$report; \
  $(call layout_session,$(1),$(2),$(3),$(check_sdc_$(2)),$$report,$(CHECK_BUILD)/$(1)_$(2)_$(3).log); result=$$?; \
  if [ $$result -ne 0 ]; then status=1; fi; \
  if [ -s $$report ]; then cat $$report >> $(4); echo >> $(4); \
  else tail -n 5 $(CHECK_BUILD)/$(1)_$(2)_$(3).log; echo "$(1): mode $(2) at corner $(3) did not run (status $$result)"; fi;

# skew and insertion per domain, func at both corners, scan_clk over every tree in shift
check-clock-tree: check-parasitics
	@mkdir -p $(CHECK_BUILD)
	@status=0; rm -f $(CHECK_BUILD)/clock_tree.rpt; \
	$(call collect_session,clock_tree,func,slow,$(CHECK_BUILD)/clock_tree.rpt) \
	$(call collect_session,clock_tree,func,fast,$(CHECK_BUILD)/clock_tree.rpt) \
	$(call collect_session,clock_tree,shift,slow,$(CHECK_BUILD)/clock_tree.rpt) \
	$(call collect_session,clock_tree,shift,fast,$(CHECK_BUILD)/clock_tree.rpt) \
	if [ -s $(CHECK_BUILD)/clock_tree.rpt ]; then cat $(CHECK_BUILD)/clock_tree.rpt; fi; exit $$status

# the per-bus Gray pointer report of the hand-off
check-gray: check-parasitics
	@mkdir -p $(CHECK_BUILD)
	@status=0; rm -f $(CHECK_BUILD)/gray_report.rpt; \
	$(call collect_session,gray_report,func,slow,$(CHECK_BUILD)/gray_report.rpt) \
	$(call collect_session,gray_report,func,fast,$(CHECK_BUILD)/gray_report.rpt) \
	if [ -s $(CHECK_BUILD)/gray_report.rpt ]; then cat $(CHECK_BUILD)/gray_report.rpt; fi; exit $$status

check-vt-share:
	@mkdir -p $(CHECK_BUILD)
	python3 scripts/vt_share.py $(CHECK_DEF) --limit $(SLVT_LIMIT_PCT) --report $(CHECK_BUILD)/vt_share.rpt

# leakage by threshold flavour at SS and TT, and the SLVT share by count and area
check-leakage:
	@mkdir -p $(CHECK_BUILD)
	CHECK_LEFS="$(check_lefs)" CHECK_DEF=$(CHECK_DEF) CHECK_SDC=$(CHECK_FUNC_SDC) CHECK_LIBS_SS="$(call check_libs,SS)" \
	  CHECK_LIBS_TT="$(call check_libs,TT)" CHECK_REPORT=$(CHECK_BUILD)/leakage_by_vt.rpt \
	  timeout $(CHECK_SECONDS) $(CHECK_SESSION) scripts/leakage_by_vt.tcl

check-latency:
	SIMULATE=$(SIMULATE) RTL_LIST=$(CHECK_RTL_LIST) scripts/latency.sh $(CHECK_BUILD)/latency

check-xcheck:
	SIMULATE=$(SIMULATE) RTL_LIST=$(CHECK_RTL_LIST) scripts/xcheck.sh $(CHECK_BUILD)/xcheck

check-scan-shift:
	SIMULATE=$(SIMULATE) scripts/scan_shift.sh $(CHECK_NETLIST) $(CHECK_BUILD)/scan $(CHECK_CHAIN_LIST)

# the admission run of the bench with a monitor bound into the design: every port must meet both coincidences
# that the run sweeps for
check-loss-watch:
	SIMULATE=$(SIMULATE) RTL_LIST=$(CHECK_RTL_LIST) TB_DIR=$(CHECK_TB_DIR) scripts/loss_watch.sh $(CHECK_BUILD)/loss_watch

# the race run of the bench with a monitor bound into the link scheduler: every bank's link write buffer must reach
# its stall, and the log gives the deepest occupancy of each bank
check-link-depth:
	SIMULATE=$(SIMULATE) RTL_LIST=$(CHECK_RTL_LIST) TB_DIR=$(CHECK_TB_DIR) scripts/link_depth.sh $(CHECK_BUILD)/link_depth

# the race run of the bench with a monitor bound into the class queues: on every queue, a dequeue of the tail cell
# must meet a commit that passes it, and take the next head from the commit's handoff
check-handoff-watch:
	SIMULATE=$(SIMULATE) RTL_LIST=$(CHECK_RTL_LIST) TB_DIR=$(CHECK_TB_DIR) scripts/handoff_watch.sh $(CHECK_BUILD)/handoff_watch

# FRAME_DROPS at the top of its range, with two or three losses of one port in a cycle
check-drop-saturation:
	SIMULATE=$(SIMULATE) RTL_LIST=$(CHECK_RTL_LIST) scripts/drop_saturation.sh $(CHECK_BUILD)/drop_saturation

# two AHB slaves whose hresetn arrives one hclk cycle apart, the edge swept over three accesses: whenever one raises
# request, the other's crossing registers must hold the launched access
check-ahb-reset-skew:
	SIMULATE=$(SIMULATE) RTL_LIST=$(CHECK_RTL_LIST) scripts/ahb_reset_skew.sh $(CHECK_BUILD)/ahb_reset_skew

# Each check must miss on its bad input in tests/cases (status 1), not merely fail to run (status 2).
expect_miss = status=0; $(2) > $(CHECK_BUILD)/cases/$(1).log 2>&1 || status=$$?; \
  if [ $$status -eq 1 ]; then echo "case $(1): missed as expected"; \
  else echo "case $(1): status $$status, not the expected miss"; tail -n 5 $(CHECK_BUILD)/cases/$(1).log; failed=1; fi

# A report that cannot be made whole must refuse (status 2) rather than leave a section out.
expect_refusal = status=0; $(2) > $(CHECK_BUILD)/cases/$(1).log 2>&1 || status=$$?; \
  if [ $$status -eq 2 ]; then echo "case $(1): refused as expected"; \
  else echo "case $(1): status $$status, not the expected refusal"; tail -n 5 $(CHECK_BUILD)/cases/$(1).log; failed=1; fi

check-cases: check-parasitics
	@mkdir -p $(CHECK_BUILD)/cases
	@failed=0; \
	$(call expect_miss,clock_late_source,$(call layout_session,clock_tree,func,slow,tests/cases/clock_late_source.sdc,$(CHECK_BUILD)/cases/clock_late_source.rpt,$(CHECK_BUILD)/cases/clock_late_source.session.log)); \
	$(call expect_miss,clock_late_macro,$(call layout_session,clock_tree,func,slow,tests/cases/clock_late_macro.sdc,$(CHECK_BUILD)/cases/clock_late_macro.rpt,$(CHECK_BUILD)/cases/clock_late_macro.session.log)); \
	$(call expect_miss,clock_late_fall,$(call layout_session,clock_tree,shift,slow,tests/cases/clock_late_fall.sdc,$(CHECK_BUILD)/cases/clock_late_fall.rpt,$(CHECK_BUILD)/cases/clock_late_fall.session.log)); \
	$(call expect_miss,gray_slow_bit,$(call layout_session,gray_report,func,slow,tests/cases/gray_slow_bit.sdc,$(CHECK_BUILD)/cases/gray_slow_bit.rpt,$(CHECK_BUILD)/cases/gray_slow_bit.session.log)); \
	$(call expect_refusal,excerpt_hclk_unconstrained,$(call layout_session,path_excerpts,func,slow,tests/cases/excerpt_hclk_unconstrained.sdc,$(CHECK_BUILD)/cases/excerpt_hclk_unconstrained.rpt,$(CHECK_BUILD)/cases/excerpt_hclk_unconstrained.session.log)); \
	$(call expect_miss,slvt_heavy,python3 scripts/vt_share.py tests/cases/slvt_heavy.def --limit $(SLVT_LIMIT_PCT) --report $(CHECK_BUILD)/cases/slvt_heavy.rpt); \
	$(call expect_miss,latency_tready_low,SIMULATE=$(SIMULATE) scripts/latency.sh $(CHECK_BUILD)/cases/latency $$(cat tests/cases/latency_tready_low.args)); \
	$(call expect_miss,xcheck_no_core_reset,SIMULATE=$(SIMULATE) scripts/xcheck.sh $(CHECK_BUILD)/cases/xcheck $$(cat tests/cases/xcheck_no_core_reset.args)); \
	sed -f tests/cases/lef_moved_pin.sed build/handoff/$(DESIGN_NAME).lef > $(CHECK_BUILD)/cases/lef_moved_pin.lef; \
	$(call expect_miss,lef_moved_pin,python3 scripts/lef_compare.py tests/cases/release10_abstract.pins $(CHECK_BUILD)/cases/lef_moved_pin.lef --report $(CHECK_BUILD)/cases/lef_moved_pin.rpt); \
	$(call expect_miss,loss_watch_one_attempt,SIMULATE=$(SIMULATE) RTL_LIST=$(CHECK_RTL_LIST) TB_DIR=$(CHECK_TB_DIR) scripts/loss_watch.sh $(CHECK_BUILD)/cases/loss_watch $$(cat tests/cases/loss_watch_one_attempt.args)); \
	$(call expect_miss,link_depth_workload,SIMULATE=$(SIMULATE) RTL_LIST=$(CHECK_RTL_LIST) TB_DIR=$(CHECK_TB_DIR) scripts/link_depth.sh $(CHECK_BUILD)/cases/link_depth $$(cat tests/cases/link_depth_workload.args)); \
	$(call expect_miss,handoff_watch_workload,SIMULATE=$(SIMULATE) RTL_LIST=$(CHECK_RTL_LIST) TB_DIR=$(CHECK_TB_DIR) scripts/handoff_watch.sh $(CHECK_BUILD)/cases/handoff_watch $$(cat tests/cases/handoff_watch_workload.args)); \
	mkdir -p $(CHECK_BUILD)/cases/drop_saturation_wrap; \
	sed -f tests/cases/drop_saturation_wrap.sed rtl/ibuf_admit.sv > $(CHECK_BUILD)/cases/drop_saturation_wrap/ibuf_admit.sv; \
	sed 's#^.*/ibuf_admit.sv$$#$(CHECK_BUILD)/cases/drop_saturation_wrap/ibuf_admit.sv#' $(CHECK_RTL_LIST) > $(CHECK_BUILD)/cases/drop_saturation_wrap/files.f; \
	$(call expect_miss,drop_saturation_wrap,SIMULATE=$(SIMULATE) scripts/drop_saturation.sh $(CHECK_BUILD)/cases/drop_saturation $(CHECK_BUILD)/cases/drop_saturation_wrap/files.f); \
	mkdir -p $(CHECK_BUILD)/cases/ahb_reset_gated_load; \
	sed -f tests/cases/ahb_reset_gated_load.sed rtl/ibuf_ahb.sv > $(CHECK_BUILD)/cases/ahb_reset_gated_load/ibuf_ahb.sv; \
	sed 's#^.*/ibuf_ahb.sv$$#$(CHECK_BUILD)/cases/ahb_reset_gated_load/ibuf_ahb.sv#' $(CHECK_RTL_LIST) > $(CHECK_BUILD)/cases/ahb_reset_gated_load/files.f; \
	$(call expect_miss,ahb_reset_gated_load,SIMULATE=$(SIMULATE) scripts/ahb_reset_skew.sh $(CHECK_BUILD)/cases/ahb_reset_skew $(CHECK_BUILD)/cases/ahb_reset_gated_load/files.f); \
	$(call expect_refusal,leakage_fill_only,CHECK_LEFS="$(check_lefs)" CHECK_DEF=tests/cases/leakage_fill_only.def CHECK_LIBS_SS="$(call check_libs,SS)" CHECK_LIBS_TT="$(call check_libs,TT)" CHECK_REPORT=$(CHECK_BUILD)/cases/leakage_fill_only.rpt $(CHECK_SESSION) scripts/leakage_by_vt.tcl); \
	$(call expect_miss,spare_untied_input,python3 scripts/spare_list.py tests/cases/spare_untied_input.def --lef $(check_lefs)); \
	cat build/handoff/$(DESIGN_NAME)_shift_slow.sdc tests/cases/handoff_untimed_chains.sdc > $(CHECK_BUILD)/cases/handoff_untimed_chains.sdc; \
	$(call expect_refusal,handoff_untimed_chains,HANDOFF_LIBS="$(call handoff_libs,SS)" HANDOFF_NETLIST=build/handoff/$(DESIGN_NAME).v \
	  HANDOFF_SPEF=build/handoff/$(DESIGN_NAME).spef HANDOFF_SDC=$(CHECK_BUILD)/cases/handoff_untimed_chains.sdc HANDOFF_MODE=shift \
	  HANDOFF_CORNER=slow HANDOFF_REPORT=$(CHECK_BUILD)/cases/handoff_untimed_chains.tsv sta -no_splash -exit scripts/handoff_flat.tcl); \
	$(call expect_miss,scan_short_chain,SIMULATE=$(SIMULATE) scripts/scan_shift.sh $(CHECK_NETLIST) $(CHECK_BUILD)/cases/scan $(CHECK_CHAIN_LIST) tests/cases/scan_short_chain.args); \
	exit $$failed
