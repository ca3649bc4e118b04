# The base keeps release 1.0's floorplan, grid, chains and tree settings, takes
# release 1.0's pins from their table and adds spare groups.
source flow/plu_slice/settings.tcl

# pins
source flow/900/plu_slice/pins.tcl

# spare cells
# Groups keep clear of the SRAMs by their halo and of the hold strips, which
# are blockages, so they stand between the SRAMs and along the southern band.
source flow/spare/common/group.tcl
# about 1% of release 1.1's 19,426 routed cells
set spare_groups 16
set spare_clearance $macro_halo
set spare_region {}
