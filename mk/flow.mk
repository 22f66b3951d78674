# Physical flow through placement

FLOW_DIR ?= build/flow
FLOW_THREADS ?= 8
FLOW_VERILOG ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# Flops without a scan twin, and every flop and latch that is not LVT. The
# platform list comes first, since a DONT_USE_CELLS on the command line replaces it.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* \
	DFFHQx4* DFFLQx4* DFFASRHQNx1* \
	DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL DHL* DLL*

FLOW_SYNTH = $(FLOW_DIR)/results/1_synth.odb
FLOW_STAGES = synth floorplan scan pdn place

FLOW_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk \
	WORK_HOME=$(abspath $(FLOW_DIR)) \
	RESULTS_DIR=$(abspath $(FLOW_DIR))/results \
	LOG_DIR=$(abspath $(FLOW_DIR))/logs \
	REPORTS_DIR=$(abspath $(FLOW_DIR))/reports \
	OBJECTS_DIR=$(abspath $(FLOW_DIR))/objects \
	NUM_CORES=$(FLOW_THREADS) \
	VERILOG_FILES='$(FLOW_VERILOG)' \
	DONT_USE_CELLS='$(FLOW_DONT_USE)'

FLOW_ENV = FLOW_DIR=$(FLOW_DIR) FLOW_DONT_USE='$(FLOW_DONT_USE)'
FLOW_SHARED = flow/scripts/libraries.tcl flow/dms.sdc constraints/func.sdc

# Rewrite a stage's stamp only when the hash of its inputs and settings
# changes, so that a stage reruns on new content and never on a new date. Only
# the contents are hashed, so a copied flow folder keeps its stamps.
define flow_stamp
	@mkdir -p $(@D)
	@{ echo '$(2)'; sha256sum $(1) | cut -d' ' -f1; } | sha256sum | cut -c1-64 > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "flow: inputs of $(basename $(@F)) changed"; fi
endef

# Run one stage script in OpenROAD, with its log and run time.
define flow_openroad
	@mkdir -p $(FLOW_DIR)/logs $(FLOW_DIR)/reports
	@echo "flow: $(1) started"
	$(FLOW_ENV) /usr/bin/time -f "flow: $(1) took %e s, %M kB" \
	  openroad -exit -no_init -threads $(FLOW_THREADS) -log $(FLOW_DIR)/logs/$(1).log flow/scripts/$(1).tcl >$(FLOW_DIR)/logs/$(1).out \
	  || { tail -5 $(FLOW_DIR)/logs/$(1).out; exit 1; }
endef

.PHONY: $(FLOW_STAGES) flow-check flow-check-faults flow-early flow-clean flow-force
flow-force:

synth: $(FLOW_SYNTH)
floorplan: $(FLOW_DIR)/2_floorplan.odb
scan: $(FLOW_DIR)/3_scan.odb
pdn: $(FLOW_DIR)/4_pdn.odb
place: $(FLOW_DIR)/5_place.odb

# synthesis
# Synthesis reads only the file list of design.json, which the settings
# carry, so a change to the bench runs does not start the flow again.
$(FLOW_DIR)/stamps/synth.sha: flow-force
	$(call flow_stamp,$(FLOW_VERILOG) flow/config.mk flow/dms.sdc constraints/func.sdc,$(FLOW_VERILOG) $(FLOW_DONT_USE))

$(FLOW_SYNTH): $(FLOW_DIR)/stamps/synth.sha
	@echo "flow: synth started"
	@mkdir -p $(FLOW_DIR)/logs
	@$(FLOW_ORFS) clean_synth >/dev/null
	/usr/bin/time -o $(FLOW_DIR)/logs/synth.time -f "flow: synth took %e s, %M kB" $(FLOW_ORFS) synth >$(FLOW_DIR)/logs/synth.out 2>&1 || { tail -30 $(FLOW_DIR)/logs/synth.out; exit 1; }
	$(FLOW_ENV) FLOW_STAGE=synth openroad -exit -no_init -threads $(FLOW_THREADS) -log $(FLOW_DIR)/logs/cells_synth.log flow/scripts/cells.tcl >$(FLOW_DIR)/logs/cells_synth.out
	@cat $(FLOW_DIR)/logs/synth.time $(FLOW_DIR)/reports/cells_synth.txt

# floorplan
$(FLOW_DIR)/stamps/floorplan.sha: $(FLOW_SYNTH) flow-force
	$(call flow_stamp,$(FLOW_SYNTH) flow/scripts/floorplan.tcl $(FLOW_SHARED))

$(FLOW_DIR)/2_floorplan.odb: $(FLOW_DIR)/stamps/floorplan.sha
	$(call flow_openroad,floorplan)
	@cat $(FLOW_DIR)/reports/floorplan.txt

# scan replacement
$(FLOW_DIR)/stamps/scan.sha: $(FLOW_DIR)/2_floorplan.odb flow-force
	$(call flow_stamp,$(FLOW_DIR)/2_floorplan.odb flow/scripts/scan.tcl)

$(FLOW_DIR)/3_scan.odb: $(FLOW_DIR)/stamps/scan.sha
	$(call flow_openroad,scan)
	@cat $(FLOW_DIR)/reports/scan.txt

# power grid
$(FLOW_DIR)/stamps/pdn.sha: $(FLOW_DIR)/3_scan.odb flow-force
	$(call flow_stamp,$(FLOW_DIR)/3_scan.odb flow/scripts/pdn.tcl)

$(FLOW_DIR)/4_pdn.odb: $(FLOW_DIR)/stamps/pdn.sha
	$(call flow_openroad,pdn)

# placement
$(FLOW_DIR)/stamps/place.sha: $(FLOW_DIR)/4_pdn.odb flow-force
	$(call flow_stamp,$(FLOW_DIR)/4_pdn.odb flow/scripts/place.tcl flow/scripts/timing.tcl $(FLOW_SHARED),$(FLOW_DONT_USE))

$(FLOW_DIR)/5_place.odb: $(FLOW_DIR)/stamps/place.sha
	$(call flow_openroad,place)
	$(call flow_openroad,timing)
	$(FLOW_ENV) FLOW_STAGE=place openroad -exit -no_init -threads $(FLOW_THREADS) -log $(FLOW_DIR)/logs/cells_place.log flow/scripts/cells.tcl >$(FLOW_DIR)/logs/cells_place.out
	@cat $(FLOW_DIR)/reports/cells_place.txt $(FLOW_DIR)/reports/timing_summary.txt

# floorplan and scan targets on the placed database
flow-check: $(FLOW_DIR)/5_place.odb
	openroad -python -exit -no_init scripts/check_floorplan.py --dir $(FLOW_DIR)

# sign-off's early checks on the placed database
flow-early: $(FLOW_DIR)/5_place.odb
	signoff run signoff/dms.toml -j $(FLOW_THREADS) --out $(FLOW_DIR)/signoff_early --early $(FLOW_DIR)/5_place.odb

flow-clean:
	rm -rf $(FLOW_DIR)/results $(FLOW_DIR)/logs $(FLOW_DIR)/reports $(FLOW_DIR)/objects $(FLOW_DIR)/stamps $(FLOW_DIR)/*.odb

# each damaged copy of the placed database must fail the floorplan check
flow-check-faults: $(FLOW_DIR)/5_place.odb
	@for case in tests/cases/floorplan/*.json; do \
	  echo "flow: fault $$case"; \
	  expect=$$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["expect"])' $$case); \
	  if openroad -python -exit -no_init scripts/check_floorplan.py --dir $(FLOW_DIR) --fault $$case >$(FLOW_DIR)/reports/fault.txt 2>&1; then \
	    echo "flow: fault $$case passed the check"; exit 1; \
	  fi; \
	  grep -E "$$expect" $(FLOW_DIR)/reports/fault.txt || { echo "flow: fault $$case failed without '$$expect'"; tail -5 $(FLOW_DIR)/reports/fault.txt; exit 1; }; \
	done
	@echo "flow: every fault was caught"
