# Hand-off views of the final block

FLOW_DIR ?= build/flow
VIEWS_DIR ?= build/views
VIEWS_THREADS ?= 2

# Each corner is NAME:PROCESS, and its parasitics are FLOW_DIR/6_final.NAME.spef.
VIEWS_CORNERS ?= slow:SS fast:FF typical:TT
VIEWS_MODES ?= func shift
VIEWS_SDC ?= constraints/func.sdc

views_names = $(foreach corner,$(VIEWS_CORNERS),$(firstword $(subst :, ,$(corner))))
views_process = $(word 2,$(subst :, ,$(filter $(1):%,$(VIEWS_CORNERS))))
views_spefs = $(foreach name,$(views_names),$(FLOW_DIR)/6_final.$(name).spef)
VIEWS_FILES = $(VIEWS_DIR)/dms.gds $(VIEWS_DIR)/dms.lef $(VIEWS_DIR)/dms_pins.csv $(VIEWS_DIR)/dms.v \
	$(foreach name,$(views_names),$(VIEWS_DIR)/dms_$(name).lib $(VIEWS_DIR)/dms_$(name)_early.lib $(VIEWS_DIR)/dms.$(name).spef) \
	$(foreach mode,$(VIEWS_MODES),$(VIEWS_DIR)/dms.$(mode).sdc)

.PHONY: views check-views check-views-faults
.PRECIOUS: $(VIEWS_DIR)/stamps/view_spef_%.sha $(VIEWS_DIR)/stamps/view_model_%.sha $(VIEWS_DIR)/stamps/view_sdc_%.sha

# Stamp the views' inputs as flow_stamp does, after making sure that each
# exists. The flow folder's files are hashed here and never named as
# prerequisites, so that make leaves the flow's own stages alone.
define views_stamp
	@for file in $(1); do test -s $$file || { echo "views: $$file is missing"; exit 1; }; done
	$(call flow_stamp,$(1),$(2))
endef

# Run one views script in OpenROAD, with its log and run time.
define views_openroad
	@mkdir -p $(VIEWS_DIR)/logs
	@echo "views: $(1) started"
	@FLOW_DIR=$(FLOW_DIR) VIEWS_DIR=$(VIEWS_DIR) $(3) /usr/bin/time -a -o $(VIEWS_DIR)/logs/times.txt \
	  -f "views: $(1) took %e s, %M kB" openroad -exit -no_init -threads $(VIEWS_THREADS) \
	  -log $(VIEWS_DIR)/logs/$(1).log flow/scripts/$(2).tcl >$(VIEWS_DIR)/logs/$(1).out \
	  || { tail -20 $(VIEWS_DIR)/logs/$(1).log; exit 1; }
	@tail -1 $(VIEWS_DIR)/logs/times.txt
endef

# Copy one file of the flow folder.
define views_copy
	@mkdir -p $(@D)
	cp $(1) $@.part && mv $@.part $@
endef

views: $(VIEWS_FILES)
	@echo "views: $(VIEWS_DIR) from $(FLOW_DIR)"
	@ls -l $(VIEWS_FILES) | awk '{ printf "  %12d  %s\n", $$5, $$9 }'

# copy the layout, netlist and parasitics
$(VIEWS_DIR)/stamps/view_gds.sha: flow-force
	$(call views_stamp,$(FLOW_DIR)/6_final.gds)

$(VIEWS_DIR)/dms.gds: $(VIEWS_DIR)/stamps/view_gds.sha
	$(call views_copy,$(FLOW_DIR)/6_final.gds)

$(VIEWS_DIR)/stamps/view_netlist.sha: flow-force
	$(call views_stamp,$(FLOW_DIR)/6_final.v)

$(VIEWS_DIR)/dms.v: $(VIEWS_DIR)/stamps/view_netlist.sha
	$(call views_copy,$(FLOW_DIR)/6_final.v)

$(VIEWS_DIR)/stamps/view_spef_%.sha: flow-force
	$(call views_stamp,$(FLOW_DIR)/6_final.$*.spef)

$(VIEWS_DIR)/dms.%.spef: $(VIEWS_DIR)/stamps/view_spef_%.sha
	$(call views_copy,$(FLOW_DIR)/6_final.$*.spef)

# write the abstract and pin table
$(VIEWS_DIR)/stamps/view_abstract.sha: flow-force
	$(call views_stamp,$(FLOW_DIR)/6_final.odb flow/scripts/views_abstract.tcl)

$(VIEWS_DIR)/dms.lef $(VIEWS_DIR)/dms_pins.csv &: $(VIEWS_DIR)/stamps/view_abstract.sha
	$(call views_openroad,abstract,views_abstract)

# write the timing models, one session and one corner each
# The raw model is timed in a wrapper of its own, and scripts/views_liberty.py
# sets each of its arcs to the block's own figure from the model's session.
$(VIEWS_DIR)/stamps/view_model_%.sha: flow-force
	@test -n "$(call views_process,$*)" || { echo "views: corner $* is not in VIEWS_CORNERS"; exit 1; }
	$(call views_stamp,$(FLOW_DIR)/6_final.odb $(FLOW_DIR)/6_final.$*.spef $(VIEWS_SDC) flow/scripts/views_model.tcl \
	  flow/scripts/views_ports.tcl flow/scripts/views_model_ports.tcl scripts/views_liberty.py flow/scripts/corners.tcl \
	  /opt/signoff/sdc.tcl,$*:$(call views_process,$*))

$(VIEWS_DIR)/dms_%.lib: $(VIEWS_DIR)/stamps/view_model_%.sha
	$(call views_openroad,model_$*,views_model,VIEWS_CORNER=$* VIEWS_PROCESS=$(call views_process,$*) VIEWS_SDC=$(VIEWS_SDC))
	@echo "views: raw model_$* in a wrapper"
	@VIEWS_LIBERTY=$(VIEWS_DIR)/work/dms_$*.raw.lib VIEWS_BLOCK=$(VIEWS_DIR)/work/dms_$*.block.tsv \
	  VIEWS_OUT=$(VIEWS_DIR)/work/dms_$*.raw.tsv sta -no_init -exit flow/scripts/views_model_ports.tcl \
	  >$(VIEWS_DIR)/logs/model_$*_raw.log 2>&1 || { tail -20 $(VIEWS_DIR)/logs/model_$*_raw.log; exit 1; }
	python3 scripts/views_liberty.py --raw $(VIEWS_DIR)/work/dms_$*.raw.lib --block $(VIEWS_DIR)/work/dms_$*.block.tsv \
	  --model $(VIEWS_DIR)/work/dms_$*.raw.tsv --out $@.part --early $(VIEWS_DIR)/dms_$*_early.lib.part
	mv $(VIEWS_DIR)/dms_$*_early.lib.part $(VIEWS_DIR)/dms_$*_early.lib
	mv $@.part $@

$(VIEWS_DIR)/dms_%_early.lib: $(VIEWS_DIR)/dms_%.lib
	@test -s $@ || { echo "views: $@ was not written with $<"; exit 1; }

# resolve the constraints of each mode against every corner, as the flow reads them
$(VIEWS_DIR)/stamps/view_sdc_%.sha: flow-force
	$(call views_stamp,$(FLOW_DIR)/6_final.odb $(views_spefs) constraints/$*.sdc \
	  flow/scripts/views_sdc.tcl flow/scripts/corners.tcl /opt/signoff/sdc.tcl,$(VIEWS_CORNERS))

$(VIEWS_DIR)/dms.%.sdc: $(VIEWS_DIR)/stamps/view_sdc_%.sha
	$(call views_openroad,sdc_$*,views_sdc,VIEWS_MODE=$* VIEWS_CORNER_PROCESS='$(subst :, ,$(VIEWS_CORNERS))')

# read the views back as a top would, and time every port of the models
# against the block's own timing
VIEWS_CHECK = python3 scripts/check_views.py --flow $(FLOW_DIR) --views $(VIEWS_DIR) \
	--corners '$(VIEWS_CORNERS)' --modes '$(VIEWS_MODES)' --threads $(VIEWS_THREADS) --sdc $(VIEWS_SDC)

check-views: $(VIEWS_FILES)
	$(VIEWS_CHECK)
	@cp $(VIEWS_DIR)/check/check_views.txt $(VIEWS_DIR)/check_views.txt

# check that each damaged view fails the read-back with the expected message
check-views-faults: $(VIEWS_FILES)
	@for case in tests/cases/views/*.json; do \
	  name=$$(basename $$case .json); \
	  expect=$$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["expect"])' $$case) || exit 1; \
	  echo "views: fault $$name"; \
	  mkdir -p $(VIEWS_DIR)/check; \
	  if $(VIEWS_CHECK) --fault $$case >$(VIEWS_DIR)/check/fault_$$name.log 2>&1; then \
	    echo "views: fault $$name passed the read-back"; exit 1; \
	  fi; \
	  grep -E "$$expect" $(VIEWS_DIR)/check/fault_$$name.log || { echo "views: fault $$name failed without '$$expect'"; \
	    tail -5 $(VIEWS_DIR)/check/fault_$$name.log; exit 1; }; \
	done
	@echo "views: every fault was caught"
