source $::env(FLOW_DIR)/common/open.tcl

# routed design with its extracted wires, at one corner
read_db $::env(RESULTS_DIR)/6_route.odb
read_spef $::env(SPEF)

# The mode's constraints are read with the built tree, so that each port delay
# is written against the register nearest the routed mean clock arrival.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

write_sdc -digits 4 $::env(SDC_OUT)
