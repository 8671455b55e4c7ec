# The sign-off command and the project's own checks both run, and either one failing fails the target. The
# checks are called through a variable, because a recipe line that names MAKE runs even under make -n, which
# would start the whole sign-off run.
own_checks_command = $(MAKE) --no-print-directory own-checks

# sessions of the sign-off command side by side, and further options (--record renews runs/signoff.csv)
SIGNOFF_JOBS ?= 6
SIGNOFF_OPTIONS ?=

# The newest release by default, with the command and the project's own checks on its layout. RELEASE=1.1 or
# RELEASE=1.0 judges an earlier release on its own layout, which make rebuilds as released.
RELEASE ?= 1.2
release_eco_1.0 := base
release_eco_1.1 := eco1
release_eco_1.2 := eco2
signoff_eco := $(release_eco_$(RELEASE))
signoff_config := signoff/$(DESIGN_NAME)$(if $(filter base,$(signoff_eco)),,_$(signoff_eco)).toml
signoff_variables := $(if $(filter base,$(signoff_eco)),,ECO_NAME=$(signoff_eco) CHECK_VARIANT=$(signoff_eco) \
  CHECK_BUILD=build/checks-$(signoff_eco) CHECK_RTL_LIST=build/$(signoff_eco)/src/rtl/files.f \
  HANDOFF_RESULTS=$(FLOW_BUILD)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/$(signoff_eco) \
  HANDOFF_DIR=build/handoff-$(signoff_eco))
signoff_layout_command = $(MAKE) --no-print-directory $(if $(filter base,$(signoff_eco)),gds,eco-gds) $(signoff_variables)

.PHONY: signoff
signoff:
	$(if $(signoff_eco),,$(error RELEASE $(RELEASE) is not a release of this project))
	@$(signoff_layout_command)
	@status=0; \
	  signoff run -j $(SIGNOFF_JOBS) $(SIGNOFF_OPTIONS) $(signoff_config) || status=1; \
	  $(own_checks_command) $(signoff_variables) || status=1; \
	  exit $$status

# feed points of the sign-off configuration, from the bump map and the power grid
.PHONY: bump-map
bump-map:
	python3 scripts/bump_map.py signoff/bumps.toml
