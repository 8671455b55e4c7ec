# the bench on the RTL with the sign-off command's function checks, as CI runs them
FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants

.PHONY: test
test:
	signoff run signoff/$(DESIGN_NAME).toml --only $(FUNCTION_CHECKS) --out build/signoff/function

CI_TARGETS := test $(CI_TARGETS)
