# Full rebuild and sign-off

.PHONY: signoff floorplan-final grant-path

SIGNOFF_THREADS ?= 8
SIGNOFF_BUILD ?= build/signoff-full

# floorplan and scan targets on the final database
floorplan-final: $(FLOW_BUILD)/6_final.odb
	@mkdir -p $(SIGNOFF_BUILD)
	status=0; \
	CHECK_DB=$< $(OPENROAD) flow/check_floorplan.tcl 2>&1 | tee $(SIGNOFF_BUILD)/check_floorplan.log || status=1; \
	CHECK_DB=$< CHECK_SELF_TEST=1 $(OPENROAD) flow/check_floorplan.tcl 2>&1 | \
	  tee $(SIGNOFF_BUILD)/check_floorplan_self_test.log || status=1; \
	exit $$status

# worst setup path at SS from RND's grant into the input control
grant-path: $(FLOW_BUILD)/6_final.odb
	@mkdir -p $(SIGNOFF_BUILD)
	GRANT_PATH_DB=$< GRANT_PATH_SPEF=$(FLOW_BUILD)/6_final.spef $(OPENROAD) scripts/grant_path.tcl 2>&1 | \
	  grep -v -e STA-1111 -e STA-1140 | tee $(SIGNOFF_BUILD)/grant_path.log

# The flow's stages rerun where their inputs changed, so from a clean checkout this builds everything up to the
# GDS. The command and each of the project's own checks then run even when an earlier one failed, and the target
# fails if any of them did. SIGNOFF OPEN (every failure listed in signoff/pending) counts as a pass of the command.
signoff: $(FLOW_BUILD)/6_final.gds
	@mkdir -p $(SIGNOFF_BUILD)
	@status=0; \
	if signoff run signoff/npe_slice.toml -j $(SIGNOFF_THREADS) --out $(SIGNOFF_BUILD)/npe_slice \
	    > $(SIGNOFF_BUILD)/signoff.log 2>&1; then echo "PASS signoff command"; \
	else echo "FAIL signoff command"; status=1; fi; \
	tail -n 1 $(SIGNOFF_BUILD)/signoff.log; \
	for target in scan-shift four-state floorplan-final power shares handoff grant-path; do \
	  if $(MAKE) --no-print-directory $$target > $(SIGNOFF_BUILD)/$$target.log 2>&1; then echo "PASS $$target"; \
	  else echo "FAIL $$target, see $(SIGNOFF_BUILD)/$$target.log"; status=1; fi; \
	done; \
	exit $$status
