# DMS ECO pin access

# The held route (ECO_ROUTE=held) takes its access points from this session,
# since the router's own pin access stops with DRT-0300 once the kept nets
# are special.
read_db $::env(FLOW_DIR)/6_eco_repaired.odb
pin_access
write_db $::env(FLOW_DIR)/6_eco_access.odb
