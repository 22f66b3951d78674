# Rebuild to the GDS, full sign-off and the own checks on the final layout

.PHONY: signoff check-clock-final

signoff:
	bash scripts/run_checks.sh signoff

# Judge the tree with the final parasitics against the limits less the kit
# update's measured cost (make kit-cost on run 12: SS insertion +10.8 ps, skew
# +2.3 ps at FF), so that the ECO can take the raised wire capacitance.
check-clock-final:
	bash scripts/check_clock.sh --db $(FLOW_DIR)/6_final.odb --spef-ss $(FLOW_DIR)/6_final.spef \
	  --spef-ff $(FLOW_DIR)/6_final.spef --spef-tt $(FLOW_DIR)/6_final.spef --insertion-limit-ps 339.2 --skew-limit-ps 77.7 \
	  --out $(CHECKS_DIR)/clock_final
