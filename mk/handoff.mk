# Hand-off views of npe_slice for chip integration

.PHONY: handoff

FLOW_HOME ?= /opt/orfs/flow
FLOW_BUILD ?= build/flow
POWER_BUILD ?= build/power

HANDOFF_DB ?= $(FLOW_BUILD)/6_final.odb
HANDOFF_GDS ?= $(FLOW_BUILD)/6_final.gds
HANDOFF_DIR ?= build/handoff
HANDOFF_WORK ?= build/handoff_work
HANDOFF_THREADS ?= 2

# The power report is the summary of make power. It is handed over only when it was written after the database and
# from extracted wires, so a report from an earlier layout never goes out under this one's name.
HANDOFF_POWER_LOG ?= $(POWER_BUILD)/logs/power.log

HANDOFF_OPENROAD = FLOW_HOME=$(FLOW_HOME) HANDOFF_DB=$(HANDOFF_DB) HANDOFF_GDS=$(HANDOFF_GDS) \
	HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_WORK=$(HANDOFF_WORK) QT_QPA_PLATFORM=offscreen \
	openroad -no_init -exit -threads $(HANDOFF_THREADS)

HANDOFF_CORNERS := slow fast
HANDOFF_VIEWS := $(addprefix $(HANDOFF_DIR)/,npe_slice.lef npe_slice.v npe_slice_pg.v npe_slice.gds \
	npe_slice_func.sdc npe_slice_shift.sdc $(foreach corner,$(HANDOFF_CORNERS),npe_slice_$(corner).lib npe_slice_$(corner).spef))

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

$(HANDOFF_DIR)/npe_slice_%.sdc: constraints/%.sdc
	mkdir -p $(HANDOFF_DIR)
	cp $< $@

# check and manifest
# The check runs on every call, so a view that went missing or empty since the last run fails the target.
handoff: $(HANDOFF_VIEWS)
	mkdir -p $(HANDOFF_WORK)/logs
	rm -f $(HANDOFF_DIR)/manifest.txt
	$(HANDOFF_OPENROAD) flow/handoff/check.tcl 2>&1 | tee $(HANDOFF_WORK)/logs/check.log
	if [ -s $(HANDOFF_POWER_LOG) ] && [ $(HANDOFF_POWER_LOG) -nt $(HANDOFF_DB) ] && \
	    grep -q '_wires SPEF$$' $(HANDOFF_POWER_LOG); then \
	  cp $(HANDOFF_POWER_LOG) $(HANDOFF_DIR)/npe_slice_power.txt; \
	else \
	  rm -f $(HANDOFF_DIR)/npe_slice_power.txt; \
	  echo "handoff: no power report from this layout's SPEF in $(HANDOFF_POWER_LOG), none handed over"; \
	fi
	database_sha=$$(sha256sum $(HANDOFF_DB) | cut -d' ' -f1); \
	cd $(HANDOFF_DIR) && { \
	  echo "# npe_slice views from $(HANDOFF_DB) (sha256 $$database_sha): file, bytes, sha256"; \
	  for file in $(notdir $(HANDOFF_VIEWS)) $$(ls npe_slice_power.txt 2>/dev/null); do \
	    printf '%-24s %10d  %s\n' $$file $$(stat -c %s $$file) $$(sha256sum $$file | cut -d' ' -f1); \
	  done; \
	} > manifest.txt.new && mv manifest.txt.new manifest.txt
	cat $(HANDOFF_DIR)/manifest.txt
