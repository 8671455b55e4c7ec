# The sign-off command and the project's own checks both run, and either one failing fails the target. The
# checks are called through a variable, because a recipe line that names MAKE runs even under make -n, which
# would start the whole sign-off run.
own_checks_command = $(MAKE) --no-print-directory own-checks

# sessions of the sign-off command side by side, and further options (--record renews runs/signoff.csv)
SIGNOFF_JOBS ?= 6
SIGNOFF_OPTIONS ?=

# Release 1.0 and its ECO, each with the command and the project's own checks on its own layout.
eco_check_variables = CHECK_VARIANT=$(ECO_NAME) CHECK_BUILD=build/checks-$(ECO_NAME) \
  CHECK_RTL_LIST=build/$(ECO_NAME)/src/rtl/files.f \
  HANDOFF_RESULTS=$(FLOW_BUILD)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/$(ECO_NAME) HANDOFF_DIR=build/handoff-$(ECO_NAME)

.PHONY: signoff
signoff: gds eco-gds
	@status=0; \
	  signoff run -j $(SIGNOFF_JOBS) $(SIGNOFF_OPTIONS) signoff/$(DESIGN_NAME).toml || status=1; \
	  $(own_checks_command) || status=1; \
	  signoff run -j $(SIGNOFF_JOBS) $(SIGNOFF_OPTIONS) signoff/$(DESIGN_NAME)_$(ECO_NAME).toml || status=1; \
	  $(own_checks_command) $(eco_check_variables) || status=1; \
	  exit $$status

# feed points of the sign-off configuration, from the bump map and the power grid
.PHONY: bump-map
bump-map:
	python3 scripts/bump_map.py signoff/bumps.toml
