# Physical flow from scan stitching to the GDS

# This file is read ahead of mk/flow.mk, where FLOW_DIR is set, so the stage
# rules are patterns over the flow folder and the short targets expand their
# prerequisites a second time.
.SECONDEXPANSION:

BACKEND_STAGES = stitch cts groute route eco eco_swap final gds
BACKEND_CORNERS = flow/scripts/corners.tcl flow/scripts/clocks.tcl flow/dms.sdc constraints/func.sdc

.PHONY: $(BACKEND_STAGES) pictures stages
.PRECIOUS: %/6_stitch.odb %/6_cts.odb %/6_groute.odb %/6_route.odb %/6_eco_repaired.odb %/6_eco.odb %/6_eco_swap.odb %/6_final.odb %/6_final.gds \
	%/stamps/stitch.sha %/stamps/cts.sha %/stamps/groute.sha %/stamps/route.sha %/stamps/eco.sha %/stamps/eco_route.sha %/stamps/eco_report.sha %/reports/eco.txt %/stamps/eco_swap.sha %/stamps/final.sha %/stamps/gds.sha

stitch: $$(FLOW_DIR)/6_stitch.odb
cts: $$(FLOW_DIR)/6_cts.odb
groute: $$(FLOW_DIR)/6_groute.odb
route: $$(FLOW_DIR)/6_route.odb
eco: $$(FLOW_DIR)/6_eco.odb
eco_swap: $$(FLOW_DIR)/6_eco_swap.odb
final: $$(FLOW_DIR)/6_final.odb
gds: $$(FLOW_DIR)/6_final.gds
pictures: doc/layout_routed.png

# scan chains
%/stamps/stitch.sha: %/5_place.odb flow-force
	$(call flow_stamp,$*/5_place.odb flow/scripts/stitch.tcl $(FLOW_SHARED),$(FLOW_DONT_USE))

%/6_stitch.odb: %/stamps/stitch.sha
	$(call flow_openroad,stitch)
	@cat $*/reports/scan_chains.txt

# clock trees and timing repair at SS and FF
%/stamps/cts.sha: %/6_stitch.odb flow-force
	$(call flow_stamp,$*/6_stitch.odb flow/scripts/cts.tcl $(BACKEND_CORNERS),$(FLOW_DONT_USE))

%/6_cts.odb: %/stamps/cts.sha
	$(call flow_openroad,cts)
	@cat $*/reports/cts.txt

# global routing and repair on its parasitics
%/stamps/groute.sha: %/6_cts.odb flow-force
	$(call flow_stamp,$*/6_cts.odb flow/scripts/groute.tcl $(BACKEND_CORNERS),$(FLOW_DONT_USE))

%/6_groute.odb: %/stamps/groute.sha
	$(call flow_openroad,groute)
	@cat $*/reports/groute.txt

# detailed routing and fill
%/stamps/route.sha: %/6_groute.odb flow-force
	$(call flow_stamp,$*/6_groute.odb flow/scripts/route.tcl $(BACKEND_CORNERS))

%/6_route.odb: %/stamps/route.sha
	$(call flow_openroad,route)
	@cat $*/reports/route.txt

# timing ECO on the routed database
%/stamps/eco.sha: %/6_route.odb flow-force
	$(call flow_stamp,$*/6_route.odb flow/scripts/eco.tcl $(BACKEND_CORNERS),$(FLOW_DONT_USE))

%/6_eco_repaired.odb: %/stamps/eco.sha
	$(call flow_openroad,eco)
	@cat $*/reports/eco_repair.txt

%/stamps/eco_route.sha: %/6_eco_repaired.odb flow-force
	$(call flow_stamp,$*/6_eco_repaired.odb flow/scripts/eco_route.tcl flow/scripts/eco_access.tcl flow/scripts/route_kept.tcl flow/scripts/route_window.tcl flow/scripts/route_access.tcl $(BACKEND_CORNERS),$(ECO_ROUTE))

# ECO_ROUTE=held routes only the nets that the ECO opened, with the kept
# nets made special for the route; window does the same inside the box of
# the open nets alone (route_window.tcl); incremental routes the same nets with
# every net a signal net, and the router's first passes sweep the whole
# block (about 70 minutes each in run 18); full routes the whole block again
# on the kept global routes.
ECO_ROUTE ?= held
export ECO_ROUTE

# A route that stops on a pin without access points is tried once more in a
# fresh session, with the nets that its log names unrouted too.
%/6_eco.odb: %/stamps/eco_route.sha
	@mkdir -p $*/logs $*/reports
	if [ "$(ECO_ROUTE)" = held ] || [ "$(ECO_ROUTE)" = window ]; then \
	  $(FLOW_ENV) /usr/bin/time -f "flow: eco_access took %e s, %M kB" \
	  openroad -exit -no_init -threads $(FLOW_THREADS) -log $*/logs/eco_access.log flow/scripts/eco_access.tcl >$*/logs/eco_access.out; \
	fi
	@echo "flow: eco_route started"
	$(FLOW_ENV) /usr/bin/time -f "flow: eco_route took %e s, %M kB" \
	  openroad -exit -no_init -threads $(FLOW_THREADS) -log $*/logs/eco_route.log flow/scripts/eco_route.tcl >$*/logs/eco_route.out \
	|| { grep -q 'DRT-1231' $*/logs/eco_route.log || { tail -5 $*/logs/eco_route.out; exit 1; }; \
	  mv $*/logs/eco_route.log $*/logs/eco_route.first.log; echo "flow: eco_route again after DRT-1231"; \
	  $(FLOW_ENV) ROUTE_RETRY_LOG=$*/logs/eco_route.first.log /usr/bin/time -f "flow: eco_route took %e s, %M kB" \
	  openroad -exit -no_init -threads $(FLOW_THREADS) -log $*/logs/eco_route.log flow/scripts/eco_route.tcl >$*/logs/eco_route.out \
	  || { grep -E '^\[ERROR|^Error' $*/logs/eco_route.log | tail -5; exit 1; }; }
	@cat $*/reports/eco_route.txt

# timing of the routed ECO, in a session of its own, so that a failed report
# leaves the routed database in place
%/stamps/eco_report.sha: %/6_eco.odb flow-force
	$(call flow_stamp,$*/6_eco.odb $*/6_eco.spef $*/reports/eco_repair.txt $*/reports/eco_route.txt flow/scripts/eco_report.tcl $(BACKEND_CORNERS))

%/reports/eco.txt: %/stamps/eco_report.sha
	$(call flow_openroad,eco_report)
	@cat $@

# last misses by threshold-flavour swaps on the routed ECO, which change no wire
%/stamps/eco_swap.sha: %/6_eco.odb %/reports/eco.txt flow-force
	$(call flow_stamp,$*/6_eco.odb $*/6_eco.spef flow/scripts/eco_swap.tcl $(BACKEND_CORNERS),$(FLOW_DONT_USE))

%/6_eco_swap.odb: %/stamps/eco_swap.sha
	$(call flow_openroad,eco_swap)
	@cat $*/reports/eco_swap.txt

# final database, DEF, netlist and parasitics
# The final views come from the ECO's database after its swaps. FINISH_FROM=
# route takes the routed database as it stands, for a run whose ECO did not
# complete.
FINISH_FROM ?= eco_swap
export FINISH_FROM
%/stamps/final.sha: %/6_$$(FINISH_FROM).odb flow-force
	$(call flow_stamp,$*/6_$(FINISH_FROM).odb flow/scripts/finish.tcl $(BACKEND_CORNERS),$(FINISH_FROM))

%/6_final.odb: %/stamps/final.sha
	$(call flow_openroad,finish)
	@cat $*/reports/final.txt

# GDS from the final DEF
%/stamps/gds.sha: %/6_final.odb flow-force
	$(call flow_stamp,$*/6_final.def flow/scripts/gds.py)

%/6_final.gds: %/stamps/gds.sha
	@echo "flow: gds started"
	/usr/bin/time -f "flow: gds took %e s, %M kB" $(PYTHON_EXE) flow/scripts/gds.py \
	  --routed --def $*/6_final.def --gds $@ --report $*/reports/gds.txt >$*/logs/gds.log 2>&1 \
	  || { tail -20 $*/logs/gds.log; exit 1; }
	@cat $*/reports/gds.txt

# cells and utilization of each stage's database
stages:
	$(call flow_openroad,stages)
	@cat $(FLOW_DIR)/reports/stages.txt

# routed layout picture for the documents, macros by store, cells and clock routes
doc/layout_routed.png: $$(FLOW_DIR)/6_final.odb scripts/layout_picture.py scripts/layout_boxes.tcl
	$(PYTHON_EXE) scripts/layout_picture.py --db $< --png $@
