# The sign-off command and the project's own checks both run, and either one failing fails the target. The
# checks are called through a variable, because a recipe line that names MAKE runs even under make -n, which
# would start the whole sign-off run.
own_checks_command = $(MAKE) --no-print-directory own-checks

# sessions of the sign-off command side by side, and further options (--record renews runs/signoff.csv)
SIGNOFF_JOBS ?= 6
SIGNOFF_OPTIONS ?=

# the layout that make builds from rtl/, judged by the command and by the project's own checks
signoff_config := signoff/$(DESIGN_NAME).toml
signoff_layout_command = $(MAKE) --no-print-directory gds

.PHONY: signoff
signoff:
	@$(signoff_layout_command)
	@status=0; \
	  signoff run -j $(SIGNOFF_JOBS) $(SIGNOFF_OPTIONS) $(signoff_config) || status=1; \
	  $(own_checks_command) || status=1; \
	  exit $$status

# feed points of the sign-off configuration, from the bump map and the power grid
.PHONY: bump-map
bump-map:
	python3 scripts/bump_map.py signoff/bumps.toml
