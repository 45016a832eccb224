#------------------------------------------------------------------------------
# Makefile  Build, layout and sign-off of Mersin-SRT
#------------------------------------------------------------------------------

SHELL        := /bin/bash
BUILD        := build
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7

# Speed grade at which synthesis and layout close both levels. One layout
# serves both grades, and sign-off judges it at 800 and 900 MHz.
FLOW_GRADE   := 900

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
include mk/spares.mk
include mk/power.mk

.PHONY: all test signoff clean

all: synth

clean:
	rm -rf $(BUILD)/*
