# The base keeps release 1.0's floorplan, grid, chains, trunk and tree
# settings, takes release 1.0's pins from their table and adds spare groups.
source flow/yuma_plu/settings.tcl

# pins
source flow/900/yuma_plu/pins.tcl

# links
# The base's constraints then hold the top side of every link to release
# 1.0's slice budget, the same in all eight placements.
set link_budgets_timed 1

# spare cells
# Every register of the top stands in the port block, so every group does too,
# and no spare flop hangs on a branch into the channels.
source flow/spare/common/group.tcl
# about 1% of release 1.1's 29,515 routed cells
set spare_groups 23
set spare_clearance $slice_halo
set spare_region port_block
