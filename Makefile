SHELL := /bin/bash
.DEFAULT_GOAL := handoff
.DELETE_ON_ERROR:

IBUF_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
THREADS ?= 8
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

include tools/tools.mk
include flow/config.mk
include mk/flow.mk

# other groups of targets, each in an include of its own
include $(filter-out mk/flow.mk,$(sort $(wildcard mk/*.mk)))

required_targets := model signoff test
$(foreach target,$(required_targets),$(if $(wildcard mk/$(target).mk),,$(eval $(call missing_target,$(target)))))

.PHONY: ci
ci: $(CI_TARGETS)
