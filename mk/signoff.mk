# Rebuild to the GDS, full sign-off and the own checks on the final layout

.PHONY: signoff check-clock-final

signoff:
	bash scripts/run_checks.sh signoff

# clock tree at SS and FF with the final parasitics
check-clock-final:
	bash scripts/check_clock.sh --db $(FLOW_DIR)/6_final.odb --spef-ss $(FLOW_DIR)/6_final.spef \
	  --spef-ff $(FLOW_DIR)/6_final.spef --out $(CHECKS_DIR)/clock_final
