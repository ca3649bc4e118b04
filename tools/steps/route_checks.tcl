# wiring and the router's rule check after fill
check_wiring
detailed_route -check_only -output_drc $::env(RESULTS_DIR)/6_route.drc.rpt
