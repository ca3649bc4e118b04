# Grade 900 keeps release 1.0's floorplan, pins, grid, chains, trunk and tree
# settings, and changes only what follows.
source flow/yuma_plu/settings.tcl

# pins
source flow/900/yuma_plu/pins.tcl

# links
# The grade's constraints then hold the top side of every link to the slice's
# budget, the same in all eight placements.
set link_budgets_timed 1

# Release 1.0's links were repeated by chains of BUFx2 and BUFx3 about 18 um
# apart, at about 47 ps a stage (runs r9 and r11): the repair picks the
# smallest buffer that mends a slew or a path. At 1.111 ns the links need
# stronger repeaters further apart, so the weak buffers are barred at the top.
lappend dont_use_cells BUFx2_ASAP7_75t_* BUFx3_ASAP7_75t_*

# clock trunk
# The grade's slice tree puts its registers 45 ps earlier than the port
# block's at the slow corner and 5 ps later at the fast one (flat timing with
# six stages). One stage of the delay chain is about 31 ps slow and 16 ps
# fast, and five stages leave the port block 12 ps late slow and 20 ps early
# fast.
set port_block_delay_stages 5
