# Metal-only ECO trials on a copy of the release database
#
# eco-trial runs both trials from committed files, each in a build folder of its own that it empties first; the
# release database is only read. The first implements tests/eco/trial_status.eco, which carries out
# tests/eco/trial_status.patch, and the signoff command judges it with signoff/npe_slice_eco.toml: frozen against the
# release database, equiv against the patched RTL's synthesis, crossings (the changed register ends a listed
# crossing), drc, lvs and slack. The second asks for more XOR2
# spares near one cell than lie within reach, and passes only when the stage stops, naming that cell and the
# distance, and writes no database.

.PHONY: eco-trial eco-trial-status eco-trial-reach

ECO_BUILD ?= build/eco
# The release database; another copy of it may be named, in a folder of its own, as long as the file is 6_final.odb.
ECO_START_DB ?= $(FLOW_BUILD)/6_final.odb
ECO_START_DIR = $(patsubst %/,%,$(dir $(ECO_START_DB)))
# Detailed routing repeats exactly at a fixed thread count, the flow's 8.
ECO_THREADS ?= 8
ECO_SIGNOFF_THREADS ?= 4
ECO_STATUS := $(ECO_BUILD)/trial_status
ECO_REACH := $(ECO_BUILD)/trial_reach
ECO_OPENROAD = FLOW_HOME=$(FLOW_HOME) QT_QPA_PLATFORM=offscreen openroad -no_init -exit -threads $(ECO_THREADS)

eco-trial: eco-trial-status eco-trial-reach

eco-trial-status: $(ECO_START_DB)
	rm -rf $(ECO_STATUS)
	mkdir -p $(ECO_STATUS)/logs
	cp $(ECO_START_DB) $(ECO_STATUS)/start.odb
	cp -r rtl $(ECO_STATUS)/rtl
	cd $(ECO_STATUS) && patch -p1 < $(CURDIR)/tests/eco/trial_status.patch
	$(MAKE) --no-print-directory FLOW_BUILD=$(ECO_STATUS)/synth RTL_DIR=$(ECO_STATUS)/rtl synth \
	  > $(ECO_STATUS)/logs/synth.log 2>&1
	for round in 1 2 3 4 5; do \
	  status=0; \
	  ECO_DIR=$(ECO_STATUS) ECO_CHANGES=tests/eco/trial_status.eco ECO_FREE_NETS=$(ECO_STATUS)/free_nets.txt \
	    $(ECO_OPENROAD) flow/eco_metal.tcl 2>&1 | tee -a $(ECO_STATUS)/logs/eco.log || status=$$?; \
	  if [ $$status -ne 3 ]; then exit $$status; fi; \
	done; \
	exit 1
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(ECO_STATUS)/klayout.lyt --lef-files $(STREAM_LEFS) --reference-dir $(ECO_STATUS)
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=npe_slice -rd in_def=$(ECO_STATUS)/eco.def \
	  -rd in_files="$(STREAM_GDS)" -rd seal_file="" -rd out_file=$(ECO_STATUS)/eco.gds \
	  -rd tech_file=$(ECO_STATUS)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(ECO_STATUS)/logs/gds.log 2>&1
	signoff run signoff/npe_slice_eco.toml -D flow=$(ECO_START_DIR) -D trial=$(ECO_STATUS) \
	  --only frozen,equiv,crossings,drc,lvs,slack -j $(ECO_SIGNOFF_THREADS) --out $(ECO_STATUS)/signoff \
	  2>&1 | tee $(ECO_STATUS)/logs/signoff.log

# The stage must exit non-zero with the reach message and leave no database.
ECO_REACH_MESSAGE := needs a XOR2x1 within 40.0 um of

eco-trial-reach: $(ECO_START_DB)
	rm -rf $(ECO_REACH)
	mkdir -p $(ECO_REACH)/logs
	cp $(ECO_START_DB) $(ECO_REACH)/start.odb
	@status=0; ECO_DIR=$(ECO_REACH) ECO_CHANGES=tests/eco/trial_reach.eco $(ECO_OPENROAD) flow/eco_metal.tcl \
	  > $(ECO_REACH)/logs/eco.log 2>&1 || status=$$?; \
	grep '^eco: ' $(ECO_REACH)/logs/eco.log; \
	if [ $$status -ne 0 ] && grep -q '^eco: STOP .*$(ECO_REACH_MESSAGE)' $(ECO_REACH)/logs/eco.log \
	    && [ ! -e $(ECO_REACH)/eco.odb ]; then \
	  echo "PASS eco-trial-reach: the stage stopped on the spare out of reach and wrote no database"; \
	else \
	  echo "FAIL eco-trial-reach: exit $$status, without a STOP line naming '$(ECO_REACH_MESSAGE)', or with a database"; \
	  exit 1; \
	fi
