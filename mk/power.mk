# Power ratios and gated-flop and SLVT shares

.PHONY: power shares

POWER_BUILD ?= build/power
POWER_THREADS ?= 3

# The routed database brings its SPEF. For an earlier one, for example
# make power POWER_DESIGN=build/flow/3_place.odb, the wires are estimated.
POWER_DESIGN ?= $(FLOW_BUILD)/6_final.odb
POWER_SPEF ?= $(if $(filter %/6_final.odb,$(POWER_DESIGN)),$(FLOW_BUILD)/6_final.spef)
SHARES_DB ?= $(FLOW_BUILD)/6_final.odb

POWER_OPENROAD := FLOW_HOME=$(FLOW_HOME) QT_QPA_PLATFORM=offscreen openroad -no_init -exit -threads $(POWER_THREADS)

# Each target runs its check and then its self-test, which must see the damage fail. The self-test runs even
# when the check itself fails.
power:
	@mkdir -p $(POWER_BUILD)/logs
	status=0; \
	export FLOW_HOME=$(FLOW_HOME) POWER_BUILD=$(POWER_BUILD) POWER_SPEF=$(POWER_SPEF) THREADS=$(POWER_THREADS); \
	scripts/power_ratios.sh $(POWER_DESIGN) 2>&1 | tee $(POWER_BUILD)/logs/power.log || status=1; \
	scripts/power_ratios.sh -self_test $(POWER_DESIGN) 2>&1 | tee $(POWER_BUILD)/logs/power_self_test.log || status=1; \
	exit $$status

shares:
	@mkdir -p $(POWER_BUILD)/logs
	status=0; \
	SHARES_DB=$(SHARES_DB) $(POWER_OPENROAD) scripts/check_shares.tcl 2>&1 | tee $(POWER_BUILD)/logs/shares.log || status=1; \
	SHARES_DB=$(SHARES_DB) SHARES_SELF_TEST=1 $(POWER_OPENROAD) scripts/check_shares.tcl 2>&1 | \
	  tee $(POWER_BUILD)/logs/shares_self_test.log || status=1; \
	exit $$status
