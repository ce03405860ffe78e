# Perham-NPE slice builds

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= python3
THREADS ?= 4
# Detailed routing, in the route and ECO stages, takes 8: it is most of the run, and it repeats exactly at a fixed count.
ROUTE_THREADS ?= 8

.PHONY: synth floorplan place spares cts global_route route eco finish gds clean FORCE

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
OPENROAD_ROUTE := FLOW_HOME=$(FLOW_HOME) FLOW_BUILD=$(FLOW_BUILD) QT_QPA_PLATFORM=offscreen \
	openroad -no_init -exit -threads $(ROUTE_THREADS)

SYNTH_INPUTS = flow/config.mk constraints/func.sdc $(sort $(wildcard $(RTL_DIR)/*.sv))
FLOORPLAN_INPUTS = $(FLOW_BUILD)/1_synth.v flow/kit.tcl flow/floorplan.tcl constraints/func.sdc
PLACE_INPUTS = $(FLOW_BUILD)/2_floorplan.odb flow/kit.tcl flow/place.tcl constraints/func.sdc
SPARES_INPUTS = $(FLOW_BUILD)/3_place.odb flow/kit.tcl flow/spares.tcl
CTS_INPUTS = $(FLOW_BUILD)/3_1_spares.odb flow/kit.tcl flow/clock_gates.tcl flow/scan.tcl flow/cts.tcl constraints/func.sdc
GLOBAL_ROUTE_INPUTS = $(FLOW_BUILD)/4_cts.odb flow/kit.tcl flow/global_route.tcl constraints/func.sdc
ROUTE_INPUTS = $(FLOW_BUILD)/5_1_grt.odb flow/route.tcl
ECO_INPUTS = $(FLOW_BUILD)/5_route.odb flow/kit.tcl flow/eco.tcl flow/eco_apply.tcl flow/eco_route.tcl \
	constraints/func.sdc
FINISH_INPUTS = $(FLOW_BUILD)/5_2_eco.odb flow/kit.tcl flow/finish.tcl constraints/func.sdc

# A stage reruns when the content of its inputs changes: the hash file is rewritten only then.
define hash_inputs
	@mkdir -p $(@D)
	@{ echo $(1); cat $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

synth: $(FLOW_BUILD)/1_synth.v
floorplan: $(FLOW_BUILD)/2_floorplan.odb
place: $(FLOW_BUILD)/3_place.odb
spares: $(FLOW_BUILD)/3_1_spares.odb
cts: $(FLOW_BUILD)/4_cts.odb
global_route: $(FLOW_BUILD)/5_1_grt.odb
route: $(FLOW_BUILD)/5_route.odb
eco: $(FLOW_BUILD)/5_2_eco.odb
finish: $(FLOW_BUILD)/6_final.odb
gds: $(FLOW_BUILD)/6_final.gds

$(FLOW_BUILD)/synth.hash: FORCE
	$(call hash_inputs,$(SYNTH_INPUTS))

$(FLOW_BUILD)/floorplan.hash: $(FLOW_BUILD)/1_synth.v FORCE
	$(call hash_inputs,$(FLOORPLAN_INPUTS))

$(FLOW_BUILD)/place.hash: $(FLOW_BUILD)/2_floorplan.odb FORCE
	$(call hash_inputs,$(PLACE_INPUTS))

$(FLOW_BUILD)/spares.hash: $(FLOW_BUILD)/3_place.odb FORCE
	$(call hash_inputs,$(SPARES_INPUTS))

$(FLOW_BUILD)/cts.hash: $(FLOW_BUILD)/3_1_spares.odb FORCE
	$(call hash_inputs,$(CTS_INPUTS))

$(FLOW_BUILD)/global_route.hash: $(FLOW_BUILD)/4_cts.odb FORCE
	$(call hash_inputs,$(GLOBAL_ROUTE_INPUTS))

$(FLOW_BUILD)/route.hash: $(FLOW_BUILD)/5_1_grt.odb FORCE
	$(call hash_inputs,$(ROUTE_INPUTS))

$(FLOW_BUILD)/eco.hash: $(FLOW_BUILD)/5_route.odb FORCE
	$(call hash_inputs,$(ECO_INPUTS))

$(FLOW_BUILD)/finish.hash: $(FLOW_BUILD)/5_2_eco.odb FORCE
	$(call hash_inputs,$(FINISH_INPUTS))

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

$(FLOW_BUILD)/3_1_spares.odb: $(FLOW_BUILD)/spares.hash
	mkdir -p $(FLOW_BUILD)/logs $(FLOW_BUILD)/reports
	$(OPENROAD) flow/spares.tcl 2>&1 | tee $(FLOW_BUILD)/logs/3_1_spares.log

$(FLOW_BUILD)/4_cts.odb: $(FLOW_BUILD)/cts.hash
	mkdir -p $(FLOW_BUILD)/logs $(FLOW_BUILD)/reports
	$(OPENROAD) flow/cts.tcl 2>&1 | tee $(FLOW_BUILD)/logs/4_cts.log

$(FLOW_BUILD)/5_1_grt.odb: $(FLOW_BUILD)/global_route.hash
	mkdir -p $(FLOW_BUILD)/logs $(FLOW_BUILD)/reports
	$(OPENROAD) flow/global_route.tcl 2>&1 | tee $(FLOW_BUILD)/logs/5_1_grt.log

$(FLOW_BUILD)/5_route.odb: $(FLOW_BUILD)/route.hash
	mkdir -p $(FLOW_BUILD)/logs $(FLOW_BUILD)/reports
	$(OPENROAD_ROUTE) flow/route.tcl 2>&1 | tee $(FLOW_BUILD)/logs/5_route.log

$(FLOW_BUILD)/5_2_eco.odb: $(FLOW_BUILD)/eco.hash
	mkdir -p $(FLOW_BUILD)/logs $(FLOW_BUILD)/reports
	$(OPENROAD) flow/eco.tcl 2>&1 | tee $(FLOW_BUILD)/logs/5_2_eco.log
	rm -f $(FLOW_BUILD)/5_2_eco_free_nets.txt
	for round in 1 2 3 4 5; do \
	  status=0; \
	  ECO_FREE_NETS=$(FLOW_BUILD)/5_2_eco_free_nets.txt $(OPENROAD_ROUTE) flow/eco_apply.tcl 2>&1 | \
	    tee -a $(FLOW_BUILD)/logs/5_2_eco.log || status=$$?; \
	  if [ $$status -ne 3 ]; then exit $$status; fi; \
	done; \
	exit 1

$(FLOW_BUILD)/6_final.odb $(FLOW_BUILD)/6_final.def $(FLOW_BUILD)/6_final.v &: $(FLOW_BUILD)/finish.hash
	mkdir -p $(FLOW_BUILD)/logs $(FLOW_BUILD)/reports
	$(OPENROAD) flow/finish.tcl 2>&1 | tee $(FLOW_BUILD)/logs/6_final.log

# GDS
# Streamed as the flow's own GDS step does: the platform's .lyt with its LEF paths relative to the DEF's folder,
# the standard cells' GDS merged in, and the fakeram macros, which have no GDS in the platform, left empty.
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
STREAM_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	$(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
	$(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
STREAM_GDS := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds \
	$(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds

# The layer map names the LEFs, so it is written again when their list changes.
$(FLOW_BUILD)/stream.hash: FORCE
	@mkdir -p $(@D)
	@echo $(STREAM_LEFS) $(STREAM_GDS) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(FLOW_BUILD)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt $(FLOW_BUILD)/stream.hash
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
		--lef-files $(STREAM_LEFS) --reference-dir $(FLOW_BUILD)

$(FLOW_BUILD)/6_final.gds: $(FLOW_BUILD)/6_final.def $(FLOW_BUILD)/klayout.lyt
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=npe_slice -rd in_def=$< \
		-rd in_files="$(STREAM_GDS)" -rd seal_file="" -rd out_file=$@ \
		-rd tech_file=$(FLOW_BUILD)/klayout.lyt -rd layer_map="" \
		-r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(FLOW_BUILD)/logs/6_gds.log

clean:
	rm -rf $(FLOW_BUILD)

# checks and continuous integration
include mk/checks.mk
include mk/power.mk
include mk/handoff.mk
include mk/netsim.mk
include mk/signoff.mk
include mk/eco.mk
