# Checks and continuous integration

.PHONY: model-check unit signoff-front ci-flow ci-early ci-floorplan ci ci-floorplan-database

CI_BUILD := build/ci
CI_LOGS := $(CI_BUILD)/logs

# threads
# ci runs three lanes side by side: the model and unit tests (Verilator takes up to 3), the sign-off front checks,
# and the flow with its checks. Together they stay within 15.
CI_FLOW_THREADS ?= 4
CI_SIGNOFF_THREADS ?= 8

CI_OPENROAD := FLOW_HOME=$(FLOW_HOME) FLOW_BUILD=$(CI_BUILD) QT_QPA_PLATFORM=offscreen \
	openroad -no_init -exit -threads $(CI_FLOW_THREADS)

# reference model
# The self-test flips bit 84 of the table entry for q = -1. It passes only when the run ends with failures and the
# table rule names that one entry, because a crash or an import error also exits non-zero. The vectors are
# generated again in a copy of the model, so the checkout is never written, and must equal tests/cases.
MODEL_SELF_TEST_CATCH := FAIL every table entry follows the rule: 1 wrong, first q [-1]

model-check:
	python3 model/check_model.py
	@mkdir -p $(CI_LOGS)
	@status=0; python3 model/check_model.py --self-test > $(CI_LOGS)/check_model_self_test.log 2>&1 || status=$$?; \
	if [ $$status -eq 1 ] && grep -qxF "$(MODEL_SELF_TEST_CATCH)" $(CI_LOGS)/check_model_self_test.log \
	    && grep -qE '^[0-9]+ passed, [1-9][0-9]* failed$$' $(CI_LOGS)/check_model_self_test.log; then \
	  echo "model self-test: the flipped table bit was caught"; \
	else \
	  echo "model self-test: exit $$status, without the line '$(MODEL_SELF_TEST_CATCH)'"; \
	  tail -n 15 $(CI_LOGS)/check_model_self_test.log; exit 1; \
	fi
	python3 model/schedule.py
	python3 model/schedule.py --self-test
	rm -rf $(CI_BUILD)/cases
	mkdir -p $(CI_BUILD)/cases/model $(CI_BUILD)/cases/rtl
	cp model/*.py $(CI_BUILD)/cases/model/
	cp rtl/npe_pkg.sv $(CI_BUILD)/cases/rtl/
	cd $(CI_BUILD)/cases && python3 model/make_cases.py > make_cases.log
	diff -r tests/cases $(CI_BUILD)/cases/tests/cases > /dev/null || \
	  { diff -r -q tests/cases $(CI_BUILD)/cases/tests/cases; echo "model/make_cases.py changes tests/cases"; exit 1; }
	@echo "model/make_cases.py leaves tests/cases unchanged"

# unit tests
unit:
	@mkdir -p $(CI_LOGS)
	@passed=0; failed=0; \
	for script in tests/unit/run_*.sh; do \
	  name=$$(basename $$script .sh); \
	  start=$$SECONDS; \
	  if WORK_DIR=$(abspath $(CI_BUILD))/unit/$$name BUILD_DIR=$(abspath $(CI_BUILD))/unit/$$name \
	      bash $$script > $(CI_LOGS)/unit_$$name.log 2>&1; then \
	    echo "PASS $$script ($$((SECONDS - start)) s)"; passed=$$((passed + 1)); \
	  else \
	    echo "FAIL $$script ($$((SECONDS - start)) s), last lines of $(CI_LOGS)/unit_$$name.log:"; \
	    tail -n 15 $(CI_LOGS)/unit_$$name.log; failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# sign-off front checks
SIGNOFF_FRONT_CHECKS ?= lock,design,bench,coverage,mutants

signoff-front:
	signoff run signoff/npe_slice.toml --only $(SIGNOFF_FRONT_CHECKS) --out $(CI_BUILD)/signoff-front \
	  -j $(CI_SIGNOFF_THREADS)

# flow to global placement
# Synthesis and floorplan are the flow's own stages, built in the CI folder. Global placement runs only when its
# inputs change, like the flow's stages.
GLOBAL_PLACE_INPUTS = $(CI_BUILD)/2_floorplan.odb flow/kit.tcl flow/global_place.tcl flow/ci/placement_checks.tcl \
	constraints/func.sdc

ci-floorplan-database:
	@$(MAKE) --no-print-directory FLOW_BUILD=$(CI_BUILD) THREADS=$(CI_FLOW_THREADS) floorplan

$(CI_BUILD)/global_place.hash: ci-floorplan-database
	$(call hash_inputs,$(GLOBAL_PLACE_INPUTS))

$(CI_BUILD)/3_global_place.odb: $(CI_BUILD)/global_place.hash
	mkdir -p $(CI_LOGS)
	$(CI_OPENROAD) flow/global_place.tcl 2>&1 | tee $(CI_LOGS)/3_global_place.log

ci-flow: $(CI_BUILD)/3_global_place.odb

# early sign-off on the placed database
ci-early: $(CI_BUILD)/3_global_place.odb
	signoff run signoff/npe_slice.toml --early $< --out $(CI_BUILD)/signoff-early -j $(CI_FLOW_THREADS)

# spare cells on the placed database
# CI legalizes its global placement and runs the flow's own spare-cell stage on it, so that the spare check and
# its self-test apply.
CI_SPARES_INPUTS = $(CI_BUILD)/3_global_place.odb flow/ci/legalize.tcl flow/kit.tcl flow/spares.tcl

# The CI folder is also the flow's build folder of the floorplan step, so its own files take names that the flow's
# rules do not use.
$(CI_BUILD)/ci_spares.hash: $(CI_BUILD)/3_global_place.odb FORCE
	$(call hash_inputs,$(CI_SPARES_INPUTS))

$(CI_BUILD)/3_spares.odb: $(CI_BUILD)/ci_spares.hash
	mkdir -p $(CI_LOGS)
	$(CI_OPENROAD) flow/ci/legalize.tcl 2>&1 | tee $(CI_LOGS)/3_place.log
	$(CI_OPENROAD) flow/spares.tcl 2>&1 | tee $(CI_LOGS)/3_1_spares.log
	mv $(CI_BUILD)/3_1_spares.odb $@

# scan chains on the placed database
# The flow stitches its chains in the clock tree stage, so CI stitches them with the same flow/scan.tcl on a copy
# of its placed database with its spare cells. The chain check then applies.
SCAN_INPUTS = $(CI_BUILD)/3_spares.odb flow/scan.tcl flow/ci/scan_stitch.tcl

$(CI_BUILD)/scan.hash: $(CI_BUILD)/3_spares.odb FORCE
	$(call hash_inputs,$(SCAN_INPUTS))

$(CI_BUILD)/3_scan.odb: $(CI_BUILD)/scan.hash
	mkdir -p $(CI_LOGS)
	$(CI_OPENROAD) flow/ci/scan_stitch.tcl 2>&1 | tee $(CI_LOGS)/3_scan.log

# floorplan and scan targets
# Every check must apply here, so one that reports N/A fails. The self-tests damage the databases in memory, and
# the constraints in a copy, and must see each damage fail its check. The global placement checks are tested on
# the database they gated, before stitching. The self-tests run even when a check itself fails.
ci-floorplan: $(CI_BUILD)/3_scan.odb $(CI_BUILD)/3_global_place.odb
	@mkdir -p $(CI_LOGS)
	status=0; \
	CHECK_DB=$< CHECK_NO_NA=1 $(CI_OPENROAD) flow/check_floorplan.tcl 2>&1 | \
	  tee $(CI_LOGS)/check_floorplan.log || status=1; \
	CHECK_DB=$< CHECK_NO_NA=1 CHECK_SELF_TEST=1 $(CI_OPENROAD) flow/check_floorplan.tcl 2>&1 | \
	  tee $(CI_LOGS)/check_floorplan_self_test.log || status=1; \
	$(CI_OPENROAD) flow/ci/global_place_self_test.tcl 2>&1 | tee $(CI_LOGS)/global_place_self_test.log || status=1; \
	exit $$status

# continuous integration
# Each of the six targets writes its own log under build/ci/logs. The checks of the placed database run only when
# the flow got there, and otherwise count as failed, as does a target that left no result.
ci:
	@mkdir -p $(CI_LOGS)
	@rm -f $(CI_LOGS)/*.result
	@run() { \
	  local target=$$1 start=$$SECONDS result; \
	  if $(MAKE) --no-print-directory $$target > $(CI_LOGS)/$$target.log 2>&1; then result=PASS; else result=FAIL; fi; \
	  echo "$$result $$target ($$((SECONDS - start)) s)" | tee $(CI_LOGS)/$$target.result; \
	  if [ $$result = FAIL ]; then \
	    echo "last lines of $(CI_LOGS)/$$target.log:"; tail -n 25 $(CI_LOGS)/$$target.log; \
	  fi; \
	  [ $$result = PASS ]; \
	}; \
	not_run() { echo "FAIL $$1 (not run, $$2 failed)" | tee $(CI_LOGS)/$$1.result; }; \
	start=$$SECONDS; \
	{ run model-check; run unit; } & \
	{ run signoff-front; } & \
	{ if run ci-flow; then run ci-floorplan; run ci-early; \
	  else not_run ci-floorplan ci-flow; not_run ci-early ci-flow; fi; } & \
	wait; \
	echo "ci: $$((SECONDS - start)) s"; \
	passed=$$(cat $(CI_LOGS)/*.result | grep -c '^PASS'); \
	failed=$$((6 - passed)); \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# layout picture of the final database
# The GUI draws no cell outlines at a coarse scale, so the picture is drawn at 0.15 um a pixel and then reduced.
.PHONY: picture
PICTURE_DB ?= $(FLOW_BUILD)/6_final.odb
picture: $(PICTURE_DB)
	mkdir -p build/picture
	PICTURE_DB=$(PICTURE_DB) PICTURE_FILE=$(abspath build/picture/layout_full.png) PICTURE_RESOLUTION=0.15 \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -exit -threads 2 scripts/layout_picture.tcl
	magick build/picture/layout_full.png -resize 1000x runs/layout.png
