include = "signoff/yuma_plu.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/yuma_plu/synth/yuma_plu.v"
def = "build/yuma_plu/final/yuma_plu.def"
gds = "build/yuma_plu/final/yuma_plu.gds"

[[mode]]
name = "func"
sdc = ["constraints/yuma_plu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/yuma_plu_shift.sdc"]

# drivers and loads at every port
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# the cluster's phase input on clk
[[timing.port]]
name = "axi_phase"
modes = ["func"]
input_ns = [0.0, 0.750]

# scan pins in the functional mode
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

[[macro]]
name = "plu_slice"
lef = "build/plu_slice/abstract/plu_slice.lef"
gds = "build/plu_slice/final/plu_slice.gds"
lib = { slow = "build/plu_slice/abstract/plu_slice_slow.lib", typical = "build/plu_slice/abstract/plu_slice_typical.lib", fast = "build/plu_slice/abstract/plu_slice_fast.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones and the chains are stitched after global placement, so the RTL ties scan_out low"

# test mode passes the reset pins around the synchronizers to the reset registers
[[crossing]]
scheme = "other"
from = ["rst_n", "axi_rst_n"]
modes = ["shift"]
reason = "in test mode the tester drives the resets as plain inputs, and the synchronizers are bypassed"

[[crossing]]
scheme = "reset"
from = ["rst_n", "axi_rst_n"]
modes = ["func"]
reason = "asynchronous resets from outside, each released through its two-flop synchronizer"
