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

# The chip's upper grid feeds the top through points on its M9 straps, 50 um
# apart in both directions for each rail.
[power]
sources.VDD = [
  ["M9", 7.2, 25.0], ["M9", 57.2, 25.0], ["M9", 107.2, 25.0], ["M9", 157.2, 25.0], ["M9", 207.2, 25.0],
  ["M9", 257.2, 25.0], ["M9", 307.2, 25.0], ["M9", 357.2, 25.0], ["M9", 407.2, 25.0], ["M9", 457.2, 25.0],
  ["M9", 7.2, 75.0], ["M9", 57.2, 75.0], ["M9", 107.2, 75.0], ["M9", 157.2, 75.0], ["M9", 207.2, 75.0],
  ["M9", 257.2, 75.0], ["M9", 307.2, 75.0], ["M9", 357.2, 75.0], ["M9", 407.2, 75.0], ["M9", 457.2, 75.0],
  ["M9", 7.2, 125.0], ["M9", 57.2, 125.0], ["M9", 107.2, 125.0], ["M9", 157.2, 125.0], ["M9", 207.2, 125.0],
  ["M9", 257.2, 125.0], ["M9", 307.2, 125.0], ["M9", 357.2, 125.0], ["M9", 407.2, 125.0], ["M9", 457.2, 125.0],
  ["M9", 7.2, 175.0], ["M9", 57.2, 175.0], ["M9", 107.2, 175.0], ["M9", 157.2, 175.0], ["M9", 207.2, 175.0],
  ["M9", 257.2, 175.0], ["M9", 307.2, 175.0], ["M9", 357.2, 175.0], ["M9", 407.2, 175.0], ["M9", 457.2, 175.0],
  ["M9", 7.2, 225.0], ["M9", 57.2, 225.0], ["M9", 107.2, 225.0], ["M9", 157.2, 225.0], ["M9", 207.2, 225.0],
  ["M9", 257.2, 225.0], ["M9", 307.2, 225.0], ["M9", 357.2, 225.0], ["M9", 407.2, 225.0], ["M9", 457.2, 225.0],
]
sources.VSS = [
  ["M9", 29.0, 25.0], ["M9", 79.0, 25.0], ["M9", 129.0, 25.0], ["M9", 179.0, 25.0], ["M9", 229.0, 25.0],
  ["M9", 279.0, 25.0], ["M9", 329.0, 25.0], ["M9", 379.0, 25.0], ["M9", 429.0, 25.0], ["M9", 29.0, 75.0],
  ["M9", 79.0, 75.0], ["M9", 129.0, 75.0], ["M9", 179.0, 75.0], ["M9", 229.0, 75.0], ["M9", 279.0, 75.0],
  ["M9", 329.0, 75.0], ["M9", 379.0, 75.0], ["M9", 429.0, 75.0], ["M9", 29.0, 125.0], ["M9", 79.0, 125.0],
  ["M9", 129.0, 125.0], ["M9", 179.0, 125.0], ["M9", 229.0, 125.0], ["M9", 279.0, 125.0], ["M9", 329.0, 125.0],
  ["M9", 379.0, 125.0], ["M9", 429.0, 125.0], ["M9", 29.0, 175.0], ["M9", 79.0, 175.0], ["M9", 129.0, 175.0],
  ["M9", 179.0, 175.0], ["M9", 229.0, 175.0], ["M9", 279.0, 175.0], ["M9", 329.0, 175.0], ["M9", 379.0, 175.0],
  ["M9", 429.0, 175.0], ["M9", 29.0, 225.0], ["M9", 79.0, 225.0], ["M9", 129.0, 225.0], ["M9", 179.0, 225.0],
  ["M9", 229.0, 225.0], ["M9", 279.0, 225.0], ["M9", 329.0, 225.0], ["M9", 379.0, 225.0], ["M9", 429.0, 225.0],
]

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

# AXI4-Lite ports that the register map leaves unused
[[allow]]
what = "unread_input"
names = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]"]
reason = "registers are word aligned, so the two low address bits are ignored"

[[allow]]
what = "unread_input"
names = ["s_axi_wdata[11]", "s_axi_wdata[12]", "s_axi_wdata[13]", "s_axi_wdata[14]", "s_axi_wdata[15]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]"]
reason = "no register has these bits: ORIGIN holds [10:0] and [26:16], STATUS its two flags, and a write to a counter clears it whatever the data"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the slave answers only OKAY (00) or SLVERR (10), so the low response bit is always 0"
