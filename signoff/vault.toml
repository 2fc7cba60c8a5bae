include = "signoff/vault.limits.toml"
design = "designs/vault.json"

[files]
synth = "build/vault/1_synth.v"
odb = "build/vault/6_final.odb"
gds = "build/vault/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/vault_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vault_shift.sdc"]

# lockup latches between clock trees on the scan chains
[[allow]]
what = "latch"
names = ["scan*_lockup_*"]
reason = "each hop between clock trees and each chain end has a latch, transparent while its launching clock is low, for half a scan period of hold margin"

# commands 8 to 15 are never issued
[[allow]]
what = "constant_output"
names = ["dfi_command[3]"]
reason = "the DFI command encoding uses 0 to 7 only, so its top bit is always low"

# the request header's six low bits are zero in the format
[[allow]]
what = "unread_input"
names = ["req_header[0]", "req_header[1]", "req_header[2]", "req_header[3]", "req_header[4]", "req_header[5]"]
reason = "bits 5 to 0 of the vault request header are zero by format, and the vault reads none of them"

# crossings of the ring node between CLK_R and CLK_V
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.copy_stale_q", "u_ring_node.u_clear.acknowledge", "u_ring_node.u_clear.request",
        "u_ring_node.u_snapshot.acknowledge", "u_ring_node.u_snapshot.request",
        "u_ring_node.u_update.acknowledge", "u_ring_node.u_update.request"]
reason = "the request and acknowledge of each four-phase handshake and the stale flag, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.snapshot_data"]
to = ["u_ring_node.corrected_snapshot_q", "u_ring_node.uncorrectable_snapshot_q"]
reason = "the ECC counts are held in CLK_V while the snapshot handshake is pending, and CLK_R takes them only on its synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.u_update.destination_data"]
reason = "the timing set is held in CLK_R while the update handshake is pending, and CLK_V copies it only on its synchronized request"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the flops after synthesis"

# DFI, counted from the quadrant's budgets through the spine
[[timing.port]]
name = ["dfi_*"]
modes = ["func"]
input_ns = [0.060, 0.900]
output_ns = [0.060, 0.850]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# column ports: SRAM and column registers, then wire
[[timing.port]]
name = ["req_*", "pool_*", "rsp_*", "ctl_sleep_request", "ctl_asleep", "ctl_empty", "rst_v_n"]
modes = ["func"]
input_ns = [0.015, 0.540]
output_ns = [-0.025, 0.505]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# ring, CLK_R, and the scan input of chain 0, which enters the ring node
[[timing.port]]
name = ["ring_*", "rst_r_n", "ctl_clock_request", "scan_in[0]"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# scan inputs of the chains that enter on CLK_V, and the chain ends, which leave from lockup latches on CLK_V
[[timing.port]]
name = ["scan_in[1]", "scan_in[2]", "scan_in[3]"]
modes = ["func"]
input_ns = [0.015, 0.540]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.300]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# every port in shift, SCAN_CLK, with the functional minimums kept, since the ports meet the quadrant's registers
[[timing.port]]
name = ["dfi_*"]
modes = ["shift"]
input_ns = [0.060, 4.0]
output_ns = [0.060, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = ["req_*", "pool_*", "rsp_*", "ctl_sleep_request", "ctl_asleep", "ctl_empty", "rst_v_n"]
modes = ["shift"]
input_ns = [0.015, 4.0]
output_ns = [-0.025, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = ["ring_*", "rst_r_n", "ctl_clock_request", "scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# clock roots and the scan enable
[[timing.port]]
name = ["clk_v", "clk_r", "scan_en"]
driver = "BUFx4_ASAP7_75t_R"
