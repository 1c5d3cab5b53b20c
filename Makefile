# =============================================================================
# Makefile : weardec build, layout and checks
# =============================================================================

ROOT    := $(abspath .)
BUILD   := $(ROOT)/build
THREADS ?= 8

RTL_FILES ?= $(sort $(wildcard $(ROOT)/rtl/*.v))
SDC_FILES = $(sort $(wildcard $(ROOT)/constraints/*.sdc))
FLOW_FILES = $(ROOT)/flow/config.mk $(sort $(wildcard $(ROOT)/flow/*.tcl))

.PHONY: all synth floorplan place cts route final views ci-flow check-floorplan clean
all: final

# Content stamps
# A stamp changes only when the content of its inputs does, so a stage is
# redone for a real change and not for a newer date.
.PHONY: FORCE
$(BUILD)/stamps/%.sha: FORCE
	@mkdir -p $(dir $@)
	@cat $(STAMP_$*) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

STAMP_synth     = $(RTL_FILES) $(SDC_FILES) $(ROOT)/tools/synth.tcl
STAMP_floorplan = $(FLOW_FILES) $(SDC_FILES) $(ROOT)/scripts/outline.py
STAMP_place     = $(FLOW_FILES)
STAMP_cts       = $(FLOW_FILES) $(SDC_FILES)
STAMP_route     = $(FLOW_FILES)
STAMP_final     = $(FLOW_FILES)

include $(ROOT)/tools/flow.mk

clean:
	rm -rf $(BUILD)/synth $(BUILD)/flow $(BUILD)/stamps $(BUILD)/views $(BUILD)/ci
