#------------------------------------------------------------------------------
# Makefile  Build, layout and sign-off of Mersin-SRT
#------------------------------------------------------------------------------

SHELL        := /bin/bash
BUILD        := build
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7

include tools/tools.mk
include mk/synth.mk
include mk/tile.mk
include mk/top.mk
include mk/check.mk
include mk/layout_checks.mk
include mk/ci.mk
include mk/verify.mk
include mk/signoff.mk
include mk/docs.mk
include mk/views.mk

.PHONY: all test signoff clean

all: synth

clean:
	rm -rf $(BUILD)/*
