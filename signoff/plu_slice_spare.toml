# The base: release 1.1's slice built again at 1.25 ns with spare groups.
include = "signoff/plu_slice.limits.toml"
design = "designs/plu_slice_spare.json"

[files]
synth = "build/spare/plu_slice/synth/plu_slice.v"
def = "build/spare/plu_slice/final/plu_slice.def"
gds = "build/spare/plu_slice/final/plu_slice.gds"

[[mode]]
name = "func"
sdc = ["constraints/plu_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/plu_slice_shift.sdc"]

# drivers and loads at every port
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# port budgets from the top's floorplan, the same for all eight placements
[[timing.port]]
name = "req_*"
modes = ["func"]
input_ns = [0.0, 0.930]
output_ns = [0.0, 0.890]

[[timing.port]]
name = "wake_*"
modes = ["func"]
input_ns = [0.0, 0.820]
output_ns = [0.0, 0.860]

[[timing.port]]
name = "evt_*"
modes = ["func"]
output_ns = [0.0, 0.860]

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.680]

# scan pins in the functional mode, which stitching joins to the top's chains
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]

# scan shift, timed by the tester at mid-cycle
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x34"
model = ["tb/macros/fakeram7_256x34.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones and the chains are stitched after global placement, so the RTL ties scan_out low"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "every level has the same test pins; the slice has no clock gate or synchronizer for test_mode to switch"

# The base drops into release 1.0's place in the cluster, so its ports, pins,
# pin order and outline must be release 1.0's.
[frozen]
start = "build/plu_slice/final/plu_slice.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the tape-out base of the same unit, placed where release 1.0 is placed; its pins are placed from a table of release 1.0's"
