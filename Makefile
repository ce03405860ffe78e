# Perham-NPE slice builds

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

FLOW_HOME ?= /opt/orfs/flow
THREADS ?= 4

.PHONY: synth floorplan place clean FORCE

# ---------------------------------------------------------------------------
# physical flow

FLOW_BUILD ?= build/flow
RTL_DIR ?= rtl

ORFS_WORK := $(abspath $(FLOW_BUILD))/orfs
ORFS_RESULTS := $(ORFS_WORK)/results/asap7/npe_slice/base

# The platform sets DONT_USE_CELLS itself, so the addition of DFFHQx4 (no scan twin) must come from the command line.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(ORFS_WORK) NUM_CORES=$(THREADS) \
	RTL_DIR=$(abspath $(RTL_DIR)) DONT_USE_CELLS='$(DONT_USE_CELLS)'
OPENROAD := FLOW_HOME=$(FLOW_HOME) FLOW_BUILD=$(FLOW_BUILD) QT_QPA_PLATFORM=offscreen \
	openroad -no_init -exit -threads $(THREADS)

SYNTH_INPUTS = flow/config.mk constraints/func.sdc $(sort $(wildcard $(RTL_DIR)/*.sv))
FLOORPLAN_INPUTS = $(FLOW_BUILD)/1_synth.v flow/kit.tcl flow/floorplan.tcl constraints/func.sdc
PLACE_INPUTS = $(FLOW_BUILD)/2_floorplan.odb flow/kit.tcl flow/place.tcl constraints/func.sdc

# A stage reruns when the content of its inputs changes: the hash file is rewritten only then.
define hash_inputs
	@mkdir -p $(@D)
	@{ echo $(1); cat $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

synth: $(FLOW_BUILD)/1_synth.v
floorplan: $(FLOW_BUILD)/2_floorplan.odb
place: $(FLOW_BUILD)/3_place.odb

$(FLOW_BUILD)/synth.hash: FORCE
	$(call hash_inputs,$(SYNTH_INPUTS))

$(FLOW_BUILD)/floorplan.hash: $(FLOW_BUILD)/1_synth.v FORCE
	$(call hash_inputs,$(FLOORPLAN_INPUTS))

$(FLOW_BUILD)/place.hash: $(FLOW_BUILD)/2_floorplan.odb FORCE
	$(call hash_inputs,$(PLACE_INPUTS))

$(FLOW_BUILD)/1_synth.v: $(FLOW_BUILD)/synth.hash
	$(ORFS) clean_synth
	TMPDIR=/tmp $(ORFS) synth
	cp $(ORFS_RESULTS)/1_2_yosys.v $@

$(FLOW_BUILD)/2_floorplan.odb: $(FLOW_BUILD)/floorplan.hash
	mkdir -p $(FLOW_BUILD)/logs
	$(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(FLOW_BUILD)/logs/2_floorplan.log

$(FLOW_BUILD)/3_place.odb: $(FLOW_BUILD)/place.hash
	mkdir -p $(FLOW_BUILD)/logs $(FLOW_BUILD)/reports
	$(OPENROAD) flow/place.tcl 2>&1 | tee $(FLOW_BUILD)/logs/3_place.log

clean:
	rm -rf $(FLOW_BUILD)
