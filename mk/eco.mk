# Kit update ECO on the block's final database

# The ECO reads $(ECO_FROM) without a rule, so that it never rebuilds the
# block's flow folder. Its content is hashed into the first stamp instead.
ECO_DIR ?= build/eco
ECO_THREADS ?= 8
ECO_KIT_DIR ?= build/kit
ECO_FROM ?= $(FLOW_DIR)/6_final.odb
ECO_SIGNOFF_OUT ?= build/signoff/dms_eco

ECO_KIT = $(ECO_KIT_DIR)/setRC.tcl $(ECO_KIT_DIR)/rcx_patterns.rules $(ECO_KIT_DIR)/banned_cells.txt
ECO_SHARED = flow/scripts/eco_kit_measure.tcl flow/scripts/eco_kit_cells.tcl flow/scripts/eco_lock.tcl $(BACKEND_CORNERS)
ECO_ENV = ECO_DIR=$(ECO_DIR) ECO_FROM=$(ECO_FROM) ECO_KIT_DIR=$(ECO_KIT_DIR) FLOW_DONT_USE='$(FLOW_DONT_USE)'

.PHONY: eco-kit eco-gds eco-kit-clock eco-kit-plans eco-kit-plans-fault eco-kit-signoff check-eco-lock check-route-boundary

# The ECO's legalization keeps the kept cells in place: widened and rewired
# cells on the placed database, with the ECO's locking and with none (the bad
# input, which must move some).
ECO_LOCK_DB ?= $(FLOW_DIR)/5_place.odb
check-eco-lock:
	bash tests/eco_lock/run.sh $(ECO_LOCK_DB) build/checks/eco_lock

# The kit-update route unroutes kept nets that end on a gcell line over a pin:
# a small routed case with three such nets, and a database without a gcell
# grid that must stop the finder.
check-route-boundary:
	bash tests/route_boundary/run.sh build/checks/route_boundary

# The banned-cell check runs on each call, so that a final database with a
# banned cell left never passes for a finished ECO.
eco-kit: $(ECO_DIR)/6_final.odb
	python3 scripts/check_banned.py $(ECO_DIR)/6_final.v --banned $(ECO_KIT_DIR)/banned_cells.txt

eco-gds: $(ECO_DIR)/6_final.gds

# Run one ECO stage script in OpenROAD, with its log and run time.
define eco_openroad
	@mkdir -p $(ECO_DIR)/logs $(ECO_DIR)/reports
	@echo "eco: $(1) started"
	$(ECO_ENV) /usr/bin/time -f "eco: $(1) took %e s, %M kB" \
	  openroad -exit -no_init -threads $(ECO_THREADS) -log $(ECO_DIR)/logs/$(1).log flow/scripts/$(1).tcl >$(ECO_DIR)/logs/$(1).out \
	  || { grep -E '^\[ERROR|^Error|eco_kit' $(ECO_DIR)/logs/$(1).log $(ECO_DIR)/logs/$(1).out | tail -5; exit 1; }
endef

# start figures and parasitics with the derived rules
$(ECO_DIR)/stamps/kit_start.sha: $(ECO_KIT) flow-force
	@test -f $(ECO_FROM) || { echo "eco: $(ECO_FROM) not found, run make final first"; exit 1; }
	$(call flow_stamp,$(ECO_FROM) flow/scripts/eco_kit_start.tcl $(ECO_SHARED) $(ECO_KIT),$(ECO_FROM))

$(ECO_DIR)/reports/kit_start.txt: $(ECO_DIR)/stamps/kit_start.sha
	$(call eco_openroad,eco_kit_start)

# swaps, upsizing, remapping, clock and timing repair, legalization
$(ECO_DIR)/stamps/kit.sha: $(ECO_DIR)/reports/kit_start.txt flow-force
	$(call flow_stamp,$(ECO_DIR)/stamps/kit_start.sha flow/scripts/eco_kit.tcl $(ECO_SHARED) $(ECO_KIT),$(FLOW_DONT_USE))

$(ECO_DIR)/6_kit_repaired.odb: $(ECO_DIR)/stamps/kit.sha
	$(call eco_openroad,eco_kit)
	@cat $(ECO_DIR)/reports/kit_repair.txt

# detailed routing of the changed nets and fill
$(ECO_DIR)/stamps/kit_route.sha: $(ECO_DIR)/6_kit_repaired.odb flow-force
	$(call flow_stamp,$(ECO_DIR)/6_kit_repaired.odb flow/scripts/eco_kit_route.tcl flow/scripts/route_access.tcl flow/scripts/route_boundary.tcl $(BACKEND_CORNERS),$(ECO_ROUTE))

# A route that stops on a pin without access points is tried once more in a
# fresh session, with the nets that its log names unrouted too.
$(ECO_DIR)/6_kit_routed.odb: $(ECO_DIR)/stamps/kit_route.sha
	@mkdir -p $(ECO_DIR)/logs $(ECO_DIR)/reports
	@echo "eco: eco_kit_route started"
	$(ECO_ENV) /usr/bin/time -f "eco: eco_kit_route took %e s, %M kB" \
	  openroad -exit -no_init -threads $(ECO_THREADS) -log $(ECO_DIR)/logs/eco_kit_route.log flow/scripts/eco_kit_route.tcl >$(ECO_DIR)/logs/eco_kit_route.out \
	|| { grep -q 'DRT-1231' $(ECO_DIR)/logs/eco_kit_route.log || { grep -E '^\[ERROR|^Error|eco_kit' $(ECO_DIR)/logs/eco_kit_route.log | tail -5; exit 1; }; \
	  mv $(ECO_DIR)/logs/eco_kit_route.log $(ECO_DIR)/logs/eco_kit_route.first.log; echo "eco: eco_kit_route again after DRT-1231"; \
	  $(ECO_ENV) ROUTE_RETRY_LOG=$(ECO_DIR)/logs/eco_kit_route.first.log /usr/bin/time -f "eco: eco_kit_route took %e s, %M kB" \
	  openroad -exit -no_init -threads $(ECO_THREADS) -log $(ECO_DIR)/logs/eco_kit_route.log flow/scripts/eco_kit_route.tcl >$(ECO_DIR)/logs/eco_kit_route.out \
	  || { grep -E '^\[ERROR|^Error' $(ECO_DIR)/logs/eco_kit_route.log | tail -5; exit 1; }; }
	@cat $(ECO_DIR)/reports/kit_route.txt

# timing fix on the routed ECO's own extraction, and its route
# The fix is the block's flavour-swap pass on the routed ECO, with the derived
# RC and the banned cells barred, so that it changes no wire.
$(ECO_DIR)/stamps/kit_fix.sha: $(ECO_DIR)/6_kit_routed.odb flow-force
	$(call flow_stamp,$(ECO_DIR)/6_kit_routed.odb $(ECO_DIR)/6_kit_routed.spef flow/scripts/eco_swap.tcl $(ECO_SHARED) $(ECO_KIT),$(FLOW_DONT_USE))

$(ECO_DIR)/6_kit_fix_repaired.odb: $(ECO_DIR)/stamps/kit_fix.sha
	@mkdir -p $(ECO_DIR)/logs $(ECO_DIR)/reports
	@echo "eco: eco_kit_fix started"
	$(ECO_ENV) SWAP_IN=$(ECO_DIR)/6_kit_routed.odb SWAP_SPEF=$(ECO_DIR)/6_kit_routed.spef \
	  SWAP_RC=$(ECO_KIT_DIR)/setRC.tcl SWAP_OUT=$(ECO_DIR)/6_kit_fix_repaired.odb \
	  SWAP_REPORT=$(ECO_DIR)/reports/fix_repair.txt SWAP_BANNED=$(ECO_KIT_DIR)/banned_cells.txt FLOW_DIR=$(ECO_DIR) \
	  /usr/bin/time -f "eco: eco_kit_fix took %e s, %M kB" \
	  openroad -exit -no_init -threads $(ECO_THREADS) -log $(ECO_DIR)/logs/eco_kit_fix.log flow/scripts/eco_swap.tcl >$(ECO_DIR)/logs/eco_kit_fix.out \
	  || { grep -E '^\[ERROR|^Error' $(ECO_DIR)/logs/eco_kit_fix.log | tail -5; exit 1; }
	@cat $(ECO_DIR)/reports/fix_repair.txt

$(ECO_DIR)/stamps/kit_fix_route.sha: $(ECO_DIR)/6_kit_fix_repaired.odb flow-force
	$(call flow_stamp,$(ECO_DIR)/6_kit_fix_repaired.odb flow/scripts/eco_kit_route.tcl flow/scripts/route_access.tcl flow/scripts/route_boundary.tcl $(BACKEND_CORNERS),$(ECO_ROUTE))

$(ECO_DIR)/6_kit_fixed.odb: $(ECO_DIR)/stamps/kit_fix_route.sha
	@mkdir -p $(ECO_DIR)/logs $(ECO_DIR)/reports
	@echo "eco: eco_kit_route (fix) started"
	$(ECO_ENV) KIT_ROUTE=fix /usr/bin/time -f "eco: eco_kit_route (fix) took %e s, %M kB" \
	  openroad -exit -no_init -threads $(ECO_THREADS) -log $(ECO_DIR)/logs/eco_kit_fix_route.log flow/scripts/eco_kit_route.tcl >$(ECO_DIR)/logs/eco_kit_fix_route.out \
	|| { grep -E '^\[ERROR|^Error|eco_kit' $(ECO_DIR)/logs/eco_kit_fix_route.log | tail -5; exit 1; }
	@cat $(ECO_DIR)/reports/fix_route.txt

# final database, DEF, netlist, parasitics and the figures against the start
$(ECO_DIR)/stamps/kit_final.sha: $(ECO_DIR)/6_kit_fixed.odb flow-force
	$(call flow_stamp,$(ECO_DIR)/6_kit_fixed.odb $(ECO_DIR)/reports/kit_start.txt flow/scripts/eco_kit_final.tcl $(ECO_SHARED) $(ECO_KIT))

$(ECO_DIR)/6_final.odb: $(ECO_DIR)/stamps/kit_final.sha
	$(call eco_openroad,eco_kit_final)
	@cat $(ECO_DIR)/reports/eco_kit.txt

# GDS from the final DEF, as for the block
$(ECO_DIR)/stamps/kit_gds.sha: $(ECO_DIR)/6_final.odb flow-force
	$(call flow_stamp,$(ECO_DIR)/6_final.def flow/scripts/gds.py)

$(ECO_DIR)/6_final.gds: $(ECO_DIR)/stamps/kit_gds.sha
	@echo "eco: gds started"
	/usr/bin/time -f "eco: gds took %e s, %M kB" $(PYTHON_EXE) flow/scripts/gds.py \
	  --routed --def $(ECO_DIR)/6_final.def --gds $@ --report $(ECO_DIR)/reports/gds.txt >$(ECO_DIR)/logs/gds.log 2>&1 \
	  || { tail -20 $(ECO_DIR)/logs/gds.log; exit 1; }
	@cat $(ECO_DIR)/reports/gds.txt

# clock tree at SS and FF on the ECO's parasitics
eco-kit-clock: $(ECO_DIR)/6_final.odb
	bash scripts/check_clock.sh --db $(ECO_DIR)/6_final.odb --spef-ss $(ECO_DIR)/6_final.slow.spef \
	  --spef-ff $(ECO_DIR)/6_final.fast.spef --spef-tt $(ECO_DIR)/6_final.typical.spef --out $(ECO_DIR)/checks/clock

# replacement of every banned cell, checked on the Liberty functions
eco-kit-plans: $(ECO_KIT)
	$(ECO_ENV) openroad -exit -no_init -threads 1 flow/scripts/eco_kit_plans.tcl

# Complement the output cell of every and-or replacement: each one must fail.
eco-kit-plans-fault: $(ECO_KIT)
	@mkdir -p $(ECO_DIR)/checks
	@expect=$$(grep -c -E '^[^#].* (and_or_3|series_stack) ' $(ECO_KIT_DIR)/banned_cells.txt); \
	if $(ECO_ENV) ECO_KIT_FAULT=invert openroad -exit -no_init -threads 1 flow/scripts/eco_kit_plans.tcl \
	    >$(ECO_DIR)/checks/plans_fault.log 2>&1; then \
	  echo "eco: complemented replacements passed the check"; exit 1; \
	fi; \
	failed=$$(grep -c '^eco_kit_plans: FAIL .*(\(and_or_3\|series_stack\)): eco_kit: plan' $(ECO_DIR)/checks/plans_fault.log); \
	echo "eco: $$failed of $$expect complemented replacements failed the check"; \
	[ "$$failed" -eq "$$expect" ] && [ "$$expect" -gt 0 ]

# full sign-off of the ECO's layout
# ECO_SIGNOFF_ARGS=--record writes the run's figures to runs/signoff.csv.
ECO_SIGNOFF_ARGS ?=
eco-kit-signoff: $(ECO_DIR)/6_final.gds
	signoff run signoff/dms_eco.toml -D eco=$(ECO_DIR) -j $(ECO_THREADS) $(ECO_SIGNOFF_ARGS) --out $(ECO_SIGNOFF_OUT)

# hand-off views of the ECO, built and read back as the block's are
ECO_VIEWS_DIR ?= build/eco_views
.PHONY: eco-views
eco-views: $(ECO_DIR)/6_final.gds
	$(MAKE) --no-print-directory views check-views FLOW_DIR=$(ECO_DIR) VIEWS_DIR=$(ECO_VIEWS_DIR)
