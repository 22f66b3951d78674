# Own checks: four-state reset, threshold flavors, clock tree, scan chains

CHECKS_DIR := build/checks
CHECK_NETLIST = $(FLOW_DIR)/results/1_2_yosys.v
CHECK_PLACED = $(FLOW_DIR)/5_place.odb
CHECK_CLOCK_DB = $(FLOW_DIR)/6_cts.odb
CHECK_TRIAL_TREE := $(CHECKS_DIR)/clock/5_cts.odb

.PHONY: check-fourstate check-fourstate-netlist check-vt check-clock check-clock-trial check-clock-tree check-faults-own \
	check-scan check-scan-faults

# four-state reset bench on the RTL and on the synthesized netlist
check-fourstate:
	bash scripts/four_state.sh

check-fourstate-netlist:
	bash scripts/four_state.sh --netlist $(CHECK_NETLIST)

# threshold flavors after synthesis and after placement
check-vt:
	python3 scripts/check_vt.py $(CHECK_NETLIST) $(CHECK_PLACED)

# clock tree at SS and FF, on the flow's database after clock tree synthesis
check-clock:
	bash scripts/check_clock.sh --db $(CHECK_CLOCK_DB)

# Build a trial tree on a copy of the placed database, only to exercise the
# clock check until the flow has its own clock tree stage.
check-clock-tree:
	@test -f $(CHECK_PLACED) || { echo "checks: $(CHECK_PLACED) not found, run make place first"; exit 1; }
	@if [ ! -f $(CHECK_TRIAL_TREE) ] || [ $(CHECK_PLACED) -nt $(CHECK_TRIAL_TREE) ] \
	    || [ tests/cases/checks/clock_tree.tcl -nt $(CHECK_TRIAL_TREE) ]; then \
	  mkdir -p $(CHECKS_DIR)/clock; \
	  echo "checks: trial clock tree on a copy of $(CHECK_PLACED)"; \
	  TREE_INPUT=$(CHECK_PLACED) TREE_OUTPUT=$(CHECK_TRIAL_TREE) FLOW_DONT_USE='$(FLOW_DONT_USE)' \
	    /usr/bin/time -f "checks: trial tree took %e s" \
	    openroad -exit -no_init -threads 2 -log $(CHECKS_DIR)/clock/tree.log tests/cases/checks/clock_tree.tcl >$(CHECKS_DIR)/clock/tree.out \
	    || { tail -5 $(CHECKS_DIR)/clock/tree.log; exit 1; }; \
	else \
	  echo "checks: trial clock tree $(CHECK_TRIAL_TREE) is up to date"; \
	fi

check-clock-trial: check-clock-tree
	bash scripts/check_clock.sh --db $(CHECK_TRIAL_TREE)

# each bad input must fail its check with the expected message
check-faults-own: check-clock-tree
	@mkdir -p $(CHECKS_DIR)/faults
	@for case in tests/cases/checks/*.json; do \
	  name=$$(basename $$case .json); \
	  command=$$(python3 -c 'import json, shlex, sys; print(shlex.join(json.load(open(sys.argv[1]))["command"]))' $$case) || exit 1; \
	  expect=$$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["expect"])' $$case) || exit 1; \
	  echo "checks: fault $$name: $$command"; \
	  if eval "$$command" >$(CHECKS_DIR)/faults/$$name.log 2>&1; then \
	    echo "checks: fault $$name passed the check"; exit 1; \
	  fi; \
	  if ! grep -q -E "$$expect" $(CHECKS_DIR)/faults/$$name.log; then \
	    echo "checks: fault $$name failed without '$$expect'"; tail -5 $(CHECKS_DIR)/faults/$$name.log; exit 1; \
	  fi; \
	  grep -E -m 1 "$$expect" $(CHECKS_DIR)/faults/$$name.log | sed 's/^/  /'; \
	done
	@echo "checks: every fault was caught"

# scan shift through every chain of the stitched database
SCAN_DB ?= $(FLOW_DIR)/6_final.odb
SCAN_DIR := build/scan

check-scan:
	bash scripts/scan_shift.sh --db $(SCAN_DB) --out $(SCAN_DIR)/run

# Break copies of a passing run: an open SI in chain 2, the heads of chains
# 5 and 6 exchanged, an SI in chain 11 tied low, and an SI of chain 3
# disconnected in the database. Each must fail on exactly those chains.
check-scan-faults:
	@bash scripts/scan_shift.sh --reuse --db $(SCAN_DB) --out $(SCAN_DIR)/run \
	  || { echo "checks: $(SCAN_DB) must pass the scan check before its faults can be checked"; exit 1; }
	@for fault in cut swap tie db_open; do \
	  case $$fault in \
	    cut) expect='FAIL 11 of 12 chains shift, wrong bits in chains none, unknown bits in chains 2$$' ;; \
	    swap) expect='FAIL 10 of 12 chains shift, wrong bits in chains 5 6, unknown bits in chains none$$' ;; \
	    tie) expect='FAIL 11 of 12 chains shift, wrong bits in chains 11, unknown bits in chains none$$' ;; \
	    db_open) expect='ERROR chain 3 breaks after 5 flops' ;; \
	  esac; \
	  echo "checks: scan fault $$fault, log $(SCAN_DIR)/fault_$$fault.log"; \
	  if bash scripts/scan_shift.sh --fault $$fault --from $(SCAN_DIR)/run --out $(SCAN_DIR)/fault_$$fault \
	      >$(SCAN_DIR)/fault_$$fault.log 2>&1; then \
	    echo "checks: scan fault $$fault passed the check"; exit 1; \
	  fi; \
	  if ! grep -q -E "$$expect" $(SCAN_DIR)/fault_$$fault.log; then \
	    echo "checks: scan fault $$fault failed without '$$expect'"; tail -5 $(SCAN_DIR)/fault_$$fault.log; exit 1; \
	  fi; \
	  grep -E "fault $$fault:|chain +[0-9]+ .*FAIL|^scan_shift: ERROR chain|$$expect" $(SCAN_DIR)/fault_$$fault.log | sed 's/^/  /'; \
	done
	@echo "checks: every scan fault was caught"
