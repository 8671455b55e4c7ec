# the bench on the RTL of release 1.0 with the sign-off command's function checks
FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants

.PHONY: test
test:
	signoff run signoff/$(DESIGN_NAME).toml --only $(FUNCTION_CHECKS) --out build/signoff/function

