SHELL := /bin/bash
.DEFAULT_GOAL := handoff
.DELETE_ON_ERROR:

IBUF_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
THREADS ?= 8
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
# parasitics of the routed layout that the project's own layout checks read (mk/checks.mk)
CHECK_PARASITICS ?= build/parasitics/6_final.spef

include tools/tools.mk
include flow/config.mk
include mk/flow.mk

# other groups of targets, each in an include of its own
include $(filter-out mk/flow.mk,$(sort $(wildcard mk/*.mk)))

required_targets := model signoff test
$(foreach target,$(required_targets),$(if $(wildcard mk/$(target).mk),,$(eval $(call missing_target,$(target)))))

# CI runs the function checks beside the flow, since either alone takes most of its half hour. The sub-makes are
# called through variables, because a recipe line that names MAKE runs even under make -n.
ci_function_command = $(MAKE) --no-print-directory $(CI_FUNCTION_TARGETS)
ci_flow_command = $(MAKE) --no-print-directory $(CI_TARGETS)

.PHONY: ci
ci:
	@mkdir -p build
	@status=0; \
	  $(ci_function_command) > build/ci_function.log 2>&1 & function=$$!; \
	  $(ci_flow_command) || status=1; \
	  wait $$function || status=1; \
	  echo "function checks:"; cat build/ci_function.log; exit $$status
