include = "signoff/quadrant.limits.toml"
design = "design.json"

[vars]
flow_build = "build"

[files]
synth = "$flow_build/quadrant/1_synth.v"

[[mode]]
name = "func"
sdc = ["constraints/quadrant_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/quadrant_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the flops after synthesis"

[[macro]]
name = "fakeregfile_32x46"
model = ["models/fakeregfile_32x46.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

# the vault as placed, before its routing; its timing views come with the routed block
[[macro]]
name = "mvc_vault"
lef = "$flow_build/vault/vault.lef"

# scan chains in functional operation: each enters the top on CLK_Q and leaves from a vault's lockup latch on CLK_V
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.040, 0.450]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.300]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# the vault's constant DFI command bit, tied at the top
[[allow]]
what = "constant_output"
names = ["dfi*_command[3]"]
reason = "the DFI command encoding uses 0 to 7 only, so its top bit is always low"

# lockup latches between clock trees on the scan chains
[[allow]]
what = "latch"
names = ["scan*_lockup_*"]
reason = "each hop between clock trees and each segment end has a latch, transparent while its launching clock is low, for half a scan period of hold margin"

# every data port in shift, SCAN_CLK on every root, with the functional minimums kept
[[timing.port]]
name = ["dfi*"]
modes = ["shift"]
input_ns = [0.06, 4.0]
output_ns = [0.06, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 20

[[timing.port]]
name = ["link_*"]
modes = ["shift"]
input_ns = [0.04, 4.0]
output_ns = [0.04, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["ring_*", "rst_*", "scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# clock roots, the asynchronous resets and the scan enable
[[timing.port]]
name = ["clk_v", "clk_q", "clk_r", "rst_v_n", "rst_q_n", "rst_r_n", "scan_en"]
driver = "BUFx4_ASAP7_75t_R"
