source $::env(FLOW_DIR)/common/open.tcl

read_db $::env(RESULTS_DIR)/6_route.odb
write_guides $::env(GUIDES)
