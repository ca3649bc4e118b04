# Yuma-PLU top level, 900 MHz grade: the specification's limits at a
# 1.111 ns main clock, in the outline and pins of releases 1.0 and 1.1.
kind = "block"
kit = "asap7"
# planned size of the top's own logic 14,000 cells; the ceiling is twice that
cells = 28000

[limits]
# 3% per rail in all, shared out: 2% at the top, 1% inside each slice
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.040]

[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 2.222
uncertainty_ns = [0.008, 0.040]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.040]

# shader-core request ports: req<N>_valid and req<N>_data in, req<N>_ready out;
# the cores sit as far away as at 0.8 GHz, so the delays are unchanged
[[timing.port]]
name = "req*"
modes = ["func"]
input_ns = [0.0, 0.680]
output_ns = [0.0, 0.625]

# shader-core wake ports
[[timing.port]]
name = "wake*"
modes = ["func"]
output_ns = [0.0, 0.625]

# AXI4-Lite slave on the divided clock
[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 1.125]
output_ns = [0.0, 1.125]

[[goal]]
figure = "bench_ops_per_cycle"
min = 4.0

[[goal]]
figure = "bench_acquire_grant_cycles"
max = 14

[[goal]]
figure = "bench_release_wake_cycles"
max = 17

# the outline of releases 1.0 and 1.1: 477.792 x 228.96 um
[[goal]]
figure = "die_area_um2"
min = 109350
max = 109450
