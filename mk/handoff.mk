# Hand-off views of npe_slice for chip integration

.PHONY: handoff power-report

FLOW_HOME ?= /opt/orfs/flow
FLOW_BUILD ?= build/flow
POWER_BUILD ?= build/power

HANDOFF_DB ?= $(FLOW_BUILD)/6_final.odb
HANDOFF_GDS ?= $(FLOW_BUILD)/6_final.gds
HANDOFF_DIR ?= build/handoff
HANDOFF_WORK ?= build/handoff_work
HANDOFF_THREADS ?= 2

HANDOFF_ENV = FLOW_HOME=$(FLOW_HOME) HANDOFF_DB=$(HANDOFF_DB) HANDOFF_GDS=$(HANDOFF_GDS) \
	HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_WORK=$(HANDOFF_WORK) HANDOFF_THREADS=$(HANDOFF_THREADS) QT_QPA_PLATFORM=offscreen
HANDOFF_OPENROAD = $(HANDOFF_ENV) openroad -no_init -exit -threads $(HANDOFF_THREADS)

HANDOFF_CORNERS := slow fast
HANDOFF_MODES := func shift
HANDOFF_VIEWS := $(addprefix $(HANDOFF_DIR)/,npe_slice.lef npe_slice.v npe_slice_pg.v npe_slice.gds \
	$(foreach mode,$(HANDOFF_MODES),npe_slice_$(mode).sdc) \
	$(foreach corner,$(HANDOFF_CORNERS),npe_slice_$(corner).lib npe_slice_$(corner).spef))
HANDOFF_SPEF := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/npe_slice_$(corner).spef)
HANDOFF_POWER_REPORT := $(HANDOFF_DIR)/npe_slice_power.rst

# SDC read-back: every mode at every corner, and the self-test's damages
HANDOFF_READBACKS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(mode)_$(corner)))
HANDOFF_FLOW_SLACK := $(HANDOFF_READBACKS:%=$(HANDOFF_WORK)/sdc/flow_%.txt)
HANDOFF_DAMAGES := budget port bound gate
# The gate damage is made to the shift SDC, the others to the functional one.
damage_mode = $(if $(filter gate,$(1)),shift,func)
HANDOFF_STA = FLOW_HOME=$(FLOW_HOME) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_WORK=$(HANDOFF_WORK)/sdc \
	sta -no_init -exit -threads 1
HANDOFF_SUBMAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -k -j $(HANDOFF_THREADS) -O
mode_of = $(word 1,$(subst _, ,$(1)))
corner_of = $(word 2,$(subst _, ,$(1)))

# abstract and netlists
$(HANDOFF_DIR)/npe_slice.lef $(HANDOFF_DIR)/npe_slice.v $(HANDOFF_DIR)/npe_slice_pg.v &: $(HANDOFF_DB) flow/handoff/abstract.tcl
	mkdir -p $(HANDOFF_DIR) $(HANDOFF_WORK)/logs
	$(HANDOFF_OPENROAD) flow/handoff/abstract.tcl 2>&1 | tee $(HANDOFF_WORK)/logs/abstract.log

# timing models and parasitics, one session a corner
$(HANDOFF_DIR)/npe_slice_%.lib $(HANDOFF_DIR)/npe_slice_%.spef: $(HANDOFF_DB) flow/handoff/timing.tcl constraints/func.sdc
	mkdir -p $(HANDOFF_DIR) $(HANDOFF_WORK)/logs
	HANDOFF_CORNER=$* $(HANDOFF_OPENROAD) flow/handoff/timing.tcl 2>&1 | tee $(HANDOFF_WORK)/logs/timing_$*.log

# copies
$(HANDOFF_DIR)/npe_slice.gds: $(HANDOFF_GDS)
	mkdir -p $(HANDOFF_DIR)
	cp $< $@

# constraints
# One session a mode runs the flow's constraints on the database with both corners and their SPEF. It writes the
# hand-off SDC from the commands as they ran, and the flow's own worst slack at each corner for the read-back.
.SECONDARY: $(HANDOFF_FLOW_SLACK)
$(HANDOFF_DIR)/npe_slice_%.sdc $(HANDOFF_WORK)/sdc/flow_%_slow.txt $(HANDOFF_WORK)/sdc/flow_%_fast.txt: \
    constraints/%.sdc $(HANDOFF_DB) $(HANDOFF_SPEF) flow/kit.tcl flow/handoff/sdc.tcl flow/handoff/slack.tcl
	mkdir -p $(HANDOFF_DIR) $(HANDOFF_WORK)/logs $(HANDOFF_WORK)/sdc
	HANDOFF_MODE=$* $(HANDOFF_OPENROAD) flow/handoff/sdc.tcl 2>&1 | tee $(HANDOFF_WORK)/logs/sdc_$*.log

# read-back
# Each SDC is read in a fresh OpenSTA session with the netlist, the corner's SPEF and the kit's libraries only.
# No endpoint may be left unconstrained, every port keeps its constraint, and the worst slack of each port group
# and path group must match the flow's within 1 ps.
.PHONY: $(HANDOFF_READBACKS:%=handoff_readback_%) $(HANDOFF_DAMAGES:%=handoff_self_test_%)
$(HANDOFF_READBACKS:%=handoff_readback_%): handoff_readback_%: $(HANDOFF_WORK)/sdc/flow_%.txt $(HANDOFF_VIEWS) \
    flow/handoff/readback.tcl flow/handoff/slack.tcl
	mkdir -p $(HANDOFF_WORK)/logs $(HANDOFF_WORK)/sdc
	HANDOFF_MODE=$(call mode_of,$*) HANDOFF_CORNER=$(call corner_of,$*) \
	  HANDOFF_SDC=$(HANDOFF_DIR)/npe_slice_$(call mode_of,$*).sdc HANDOFF_FIGURES=$< \
	  $(HANDOFF_STA) flow/handoff/readback.tcl > $(HANDOFF_WORK)/logs/sdc_readback_$*.log 2>&1; \
	status=$$?; cat $(HANDOFF_WORK)/logs/sdc_readback_$*.log; exit $$status

# The self-test damages a copy of an SDC and passes only when the read-back fails on the damage.
$(HANDOFF_DAMAGES:%=handoff_self_test_%): handoff_self_test_%: $(HANDOFF_WORK)/sdc/flow_func_slow.txt \
    $(HANDOFF_WORK)/sdc/flow_shift_slow.txt $(HANDOFF_VIEWS) flow/handoff/readback.tcl flow/handoff/slack.tcl
	mkdir -p $(HANDOFF_WORK)/logs $(HANDOFF_WORK)/sdc
	HANDOFF_MODE=$(call damage_mode,$*) HANDOFF_CORNER=slow HANDOFF_DAMAGE=$* \
	  HANDOFF_SDC=$(HANDOFF_DIR)/npe_slice_$(call damage_mode,$*).sdc \
	  HANDOFF_FIGURES=$(HANDOFF_WORK)/sdc/flow_$(call damage_mode,$*)_slow.txt \
	  $(HANDOFF_STA) flow/handoff/readback.tcl > $(HANDOFF_WORK)/logs/sdc_self_test_$*.log 2>&1; \
	status=$$?; cat $(HANDOFF_WORK)/logs/sdc_self_test_$*.log; exit $$status

# clock edges
# The transition that the SDC's driving cell gives at each clock pin, one corner a session, from the hand-off views
# alone. The integration notes' clock pin table takes them (scripts/pin_table.tcl).
HANDOFF_CLOCK_EDGES := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/clock_edges_$(corner).txt)
$(HANDOFF_WORK)/clock_edges_%.txt: $(HANDOFF_DIR)/npe_slice.v $(HANDOFF_DIR)/npe_slice_%.spef \
    $(HANDOFF_DIR)/npe_slice_func.sdc flow/handoff/clock_edges.tcl
	mkdir -p $(HANDOFF_WORK)/logs
	HANDOFF_CORNER=$* HANDOFF_CLOCK_EDGES=$@ FLOW_HOME=$(FLOW_HOME) HANDOFF_DIR=$(HANDOFF_DIR) \
	  sta -no_init -exit -threads 1 flow/handoff/clock_edges.tcl > $(HANDOFF_WORK)/logs/clock_edges_$*.log 2>&1; \
	status=$$?; cat $(HANDOFF_WORK)/logs/clock_edges_$*.log; exit $$status

# clock-to-output at FF
# The earliest and the latest path to each output, from an ideal clock edge as in the Liberty model, whose arcs are
# the latest path only. The integration notes take them too.
HANDOFF_CLOCK_TO_OUTPUT := $(HANDOFF_WORK)/clock_to_output_fast.txt
$(HANDOFF_CLOCK_TO_OUTPUT): $(HANDOFF_DIR)/npe_slice.v $(HANDOFF_DIR)/npe_slice_fast.spef \
    $(HANDOFF_DIR)/npe_slice_func.sdc flow/handoff/clock_to_output.tcl
	mkdir -p $(HANDOFF_WORK)/logs
	HANDOFF_CLOCK_TO_OUTPUT=$@ FLOW_HOME=$(FLOW_HOME) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_WORK=$(HANDOFF_WORK) \
	  sta -no_init -exit -threads 1 flow/handoff/clock_to_output.tcl > $(HANDOFF_WORK)/logs/clock_to_output.log 2>&1; \
	status=$$?; tail -n 2 $(HANDOFF_WORK)/logs/clock_to_output.log; exit $$status

# power report
# Its sources are the logs of make power and make shares and the report of the sign-off command on this database,
# so it fails until those have run.
HANDOFF_SIGNOFF_REPORT ?= $(SIGNOFF_BUILD)/npe_slice/report.json
POWER_REPORT_SOURCES = --database $(HANDOFF_DB) --power-log $(POWER_BUILD)/logs/power.log \
	--shares-log $(POWER_BUILD)/logs/shares.log --signoff-report $(HANDOFF_SIGNOFF_REPORT)

power-report:
	mkdir -p $(HANDOFF_DIR) $(HANDOFF_WORK)/logs
	status=0; \
	python3 scripts/power_report.py $(POWER_REPORT_SOURCES) $(if $(HANDOFF_COMMIT),--commit $(HANDOFF_COMMIT)) \
	  --output $(HANDOFF_POWER_REPORT) 2>&1 | tee $(HANDOFF_WORK)/logs/power_report.log || status=1; \
	python3 scripts/power_report.py --self-test $(POWER_REPORT_SOURCES) 2>&1 | \
	  tee $(HANDOFF_WORK)/logs/power_report_self_test.log || status=1; \
	exit $$status

# checks and manifest
# The checks run on every call, so a view that went missing or empty since the last run fails the target. The
# checks' self-test, the read-back and its self-test run even when an earlier check failed, and the manifest is
# written only when all pass.
handoff: $(HANDOFF_VIEWS) $(HANDOFF_CLOCK_EDGES) $(HANDOFF_CLOCK_TO_OUTPUT) power-report
	mkdir -p $(HANDOFF_WORK)/logs $(HANDOFF_WORK)/sdc
	rm -f $(HANDOFF_DIR)/manifest.txt
	status=0; \
	$(HANDOFF_OPENROAD) flow/handoff/check.tcl 2>&1 | tee $(HANDOFF_WORK)/logs/check.log || status=1; \
	$(HANDOFF_ENV) bash flow/handoff/check_self_test.sh || status=1; \
	$(HANDOFF_SUBMAKE) $(HANDOFF_READBACKS:%=handoff_readback_%) || status=1; \
	$(HANDOFF_SUBMAKE) $(HANDOFF_DAMAGES:%=handoff_self_test_%) || status=1; \
	exit $$status
	database_sha=$$(sha256sum $(HANDOFF_DB) | cut -d' ' -f1); \
	cd $(HANDOFF_DIR) && { \
	  echo "# npe_slice views from $(HANDOFF_DB) (sha256 $$database_sha): file, bytes, sha256"; \
	  for file in $(notdir $(HANDOFF_VIEWS) $(HANDOFF_POWER_REPORT)); do \
	    [ -s $$file ] || { echo "handoff: $$file is missing or empty" >&2; exit 1; }; \
	    printf '%-24s %10d  %s\n' $$file $$(stat -c %s $$file) $$(sha256sum $$file | cut -d' ' -f1); \
	  done; \
	} > manifest.txt.new && mv manifest.txt.new manifest.txt
	cat $(HANDOFF_DIR)/manifest.txt
