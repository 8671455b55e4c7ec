# the bench on the RTL with the sign-off command's function checks
FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants

.PHONY: test
test:
	signoff run signoff/$(DESIGN_NAME).toml --only $(FUNCTION_CHECKS) --out build/signoff/function

CI_FUNCTION_TARGETS := test
