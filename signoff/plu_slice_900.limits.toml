# Yuma-PLU lock slice, 900 MHz grade: the specification's limits for the
# hardened partition at a 1.111 ns main clock.
# One netlist and one abstract serve all eight instances.
kind = "block"
kit = "asap7"
# planned size 20,000 cells; the ceiling is twice that
cells = 40000

[limits]
# 3% per rail in all, shared out: 1% inside the slice, 2% at the top
ir_drop_pct = 1.0

[routing]
top_layer = "M5"
top_supply_layer = "M5"

# the specification's SRAM power at 0.8 GHz, scaled with the clock to 0.9 GHz
[power]
macro_mw.fakeram_256x128 = 3.375
macro_mw.fakeram7_256x34 = 1.35

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.040]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.040]

# the outline of releases 1.0 and 1.1: 103.248 x 105.84 um
[[goal]]
figure = "die_area_um2"
min = 10920
max = 10935
