# Grade 900 keeps release 1.0's floorplan, pins, grid, chains and tree
# settings, and changes only what follows.
source flow/plu_slice/settings.tcl

# pins
source flow/900/plu_slice/pins.tcl
