# Grade 900 keeps release 1.0's floorplan, pins, grid, chains and tree
# settings, and changes only what follows.
source flow/plu_slice/settings.tcl

# pins
source flow/900/plu_slice/pins.tcl

# clock tree
# With release 1.0's pins the grade's netlist got leaves of 8 to 12 sinks and
# eight levels, 60 ps more insertion than release 1.0's slice, which left the
# slices 56 ps behind the port block in flat timing. A leaf slew aim of 45 ps,
# under the 60 ps that sign-off allows, lets the leaves take their 20 sinks.
set clock_max_slew 45
