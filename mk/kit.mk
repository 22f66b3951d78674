# Kit update: derived layer RC, extraction rules and banned cells

KIT_HOME ?= $(FLOW_HOME)/platforms/asap7
KIT_DIR := build/kit
KIT_COST_DIR := build/kit_cost
KIT_COST_DB ?= $(FLOW_DIR)/6_final.odb
BANNED_NETLIST ?= $(FLOW_DIR)/6_final.v
KIT_FILES = $(KIT_DIR)/setRC.tcl $(KIT_DIR)/rcx_patterns.rules $(KIT_DIR)/banned_cells.txt $(KIT_DIR)/summary.txt
KIT_INPUTS = eco/derive_kit.py $(KIT_HOME)/config.mk $(KIT_HOME)/setRC.tcl $(KIT_HOME)/rcx_patterns.rules \
	$(sort $(wildcard $(KIT_HOME)/lib/NLDM/*))

.PHONY: kit kit-force check-kit-faults check-banned kit-cost
kit-force:

# derived kit files, rebuilt when the kit or the script changes
kit: $(KIT_DIR)/summary.txt

$(KIT_DIR)/stamps/kit.sha: kit-force
	$(call flow_stamp,$(KIT_INPUTS),$(KIT_HOME))

$(KIT_FILES) &: $(KIT_DIR)/stamps/kit.sha
	python3 eco/derive_kit.py --kit $(KIT_HOME) --out $(KIT_DIR)

# Damaged kits must each stop derive_kit, a netlist with one banned cell and
# one without cells must fail the banned-cell check, and a clean one must pass.
check-kit-faults: $(KIT_DIR)/summary.txt
	python3 eco/kit_faults.py --kit $(KIT_HOME) --out $(KIT_DIR)/faults
	@for case in banned_one banned_empty; do \
	  echo "kit: fault tests/cases/$$case.v"; \
	  if python3 scripts/check_banned.py tests/cases/$$case.v --banned $(KIT_DIR)/banned_cells.txt \
	      >$(KIT_DIR)/faults/$$case.log 2>&1; then \
	    echo "kit: fault $$case passed the banned-cell check"; exit 1; \
	  fi; \
	  grep -E "FAIL|^    " $(KIT_DIR)/faults/$$case.log | sed 's/^/  /'; \
	done
	@grep -q "FAIL 1 banned cell instances" $(KIT_DIR)/faults/banned_one.log \
	  || { echo "kit: banned_one.v did not fail on exactly one banned cell"; exit 1; }
	python3 scripts/check_banned.py tests/cases/banned_none.v --banned $(KIT_DIR)/banned_cells.txt
	@echo "kit: every fault was caught"

# banned cells in the flow's final netlist
check-banned: $(KIT_DIR)/summary.txt
	python3 scripts/check_banned.py $(BANNED_NETLIST) --banned $(KIT_DIR)/banned_cells.txt

# Extraction with the kit's and the derived rules on a routed database, which
# is only read.
kit-cost: $(KIT_DIR)/summary.txt
	@mkdir -p $(KIT_COST_DIR)
	KIT_COST_DB=$(KIT_COST_DB) KIT_DIR=$(KIT_DIR) KIT_COST_DIR=$(KIT_COST_DIR) \
	  openroad -exit -no_init -threads 2 -log $(KIT_COST_DIR)/kit_cost.log eco/kit_cost.tcl >$(KIT_COST_DIR)/kit_cost.out
	@cat $(KIT_COST_DIR)/kit_cost.txt
