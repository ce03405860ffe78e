# Scan shift and four-state simulations of the final netlist

.PHONY: scan-shift four-state

NETSIM_BUILD ?= build/netsim
NETSIM_NETLIST ?= build/flow/6_final.v
NETSIM_CHAINS ?= build/flow/scan_chains.txt
NETSIM_THREADS ?= 4

NETSIM_ENV := FLOW_HOME=$(FLOW_HOME) NETSIM_BUILD=$(NETSIM_BUILD) THREADS=$(NETSIM_THREADS)

# Each target runs its check and then its self-test, which must see the damage fail. The self-test runs even
# when the check itself fails.
scan-shift:
	@mkdir -p $(NETSIM_BUILD)/logs
	status=0; \
	$(NETSIM_ENV) scripts/scan_shift.sh $(NETSIM_NETLIST) $(NETSIM_CHAINS) 2>&1 | \
	  tee $(NETSIM_BUILD)/logs/scan_shift.log || status=1; \
	$(NETSIM_ENV) scripts/scan_shift.sh --self-test $(NETSIM_NETLIST) $(NETSIM_CHAINS) 2>&1 | \
	  tee $(NETSIM_BUILD)/logs/scan_shift_self_test.log || status=1; \
	exit $$status

four-state:
	@mkdir -p $(NETSIM_BUILD)/logs
	status=0; \
	$(NETSIM_ENV) scripts/four_state.sh $(NETSIM_NETLIST) 2>&1 | tee $(NETSIM_BUILD)/logs/four_state.log || status=1; \
	$(NETSIM_ENV) scripts/four_state.sh --self-test $(NETSIM_NETLIST) 2>&1 | \
	  tee $(NETSIM_BUILD)/logs/four_state_self_test.log || status=1; \
	exit $$status
