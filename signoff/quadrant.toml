include = ["signoff/quadrant.limits.toml", "signoff/quadrant_bumps.toml"]
design = "design.json"
# the top is over a million instances with its fill, so every tool gets four times its time-out
patience = 4

[vars]
flow_build = "build"

[files]
synth = "$flow_build/quadrant/1_synth.v"
odb = "$flow_build/quadrant/6_final.odb"
gds = "$flow_build/quadrant/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/quadrant_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/quadrant_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, "mvc_vault/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the flops after synthesis, and the top's chains then drive the vaults' scan inputs, which synthesis tied low; with scan_en at 0 the vaults' scan flops and clock gates ignore them"

[[macro]]
name = "fakeregfile_32x46"
model = ["models/fakeregfile_32x46.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

# the hardened vault, with the views that its own routed run writes
[[macro]]
name = "mvc_vault"
lef = "$flow_build/vault/vault.lef"
gds = "$flow_build/vault/6_final.gds"
lib = { SS = "$flow_build/vault/vault_SS.lib", TT = "$flow_build/vault/vault_TT.lib", FF = "$flow_build/vault/vault_FF.lib" }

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

# reset synchronizers
# Shift only moves the chains on SCAN_CLK, with the resets timed against it, so it has no crossing and no entry of its own.
[[crossing]]
scheme = "reset"
from = ["rst_v_n", "rst_q_n", "rst_r_n"]
modes = ["func"]
reason = "each asynchronous reset enters a two-flop mvc_reset_sync on its own clock, which passes assertion and release alike because no scan flop of the kit has an asynchronous reset"

# header FIFO pointers, CLK_Q to CLK_V and back
[[crossing]]
scheme = "synchroniser"
from = ["u_column*.u_centre_side.header_write_gray", "u_column*.u_vault_side.header_read_gray"]
reason = "the write and read pointers of each vault's header FIFO are Gray coded, and every bit passes a two-flop synchronizer on the other side. The header words stay inside the two-clock SRAM"

# staging FIFO write pointer, CLK_V to CLK_Q
[[crossing]]
scheme = "synchroniser"
from = ["u_column*.u_vault_side.staging_write_gray"]
reason = "the write pointer of each vault's staging FIFO is Gray coded and passes a two-flop synchronizer into CLK_Q, and the FLITs stay inside the two-clock SRAMs. The read side returns no pointer, because the distributor reserves staging room at admission"

# freed pool indices, CLK_V to CLK_Q
[[crossing]]
scheme = "synchroniser"
from = ["u_pool.u_freed_fifo.write_gray"]
reason = "the Gray write pointer of the freed-index FIFO passes a two-flop synchronizer into CLK_Q"

[[crossing]]
scheme = "qualified"
from = ["u_pool.u_freed_fifo.entry"]
to = ["u_pool.u_freed_fifo.free_index"]
reason = "CLK_Q reads a freed-index entry only after its write pointer has crossed. The pool frees at most one index a CLK_V cycle and CLK_Q pops one a cycle, so the eight entries cover the synchronizer delay and an entry is never rewritten before it is read"

# flush handshakes of the vault columns and the write pool
[[crossing]]
scheme = "synchroniser"
from = ["u_column*.u_flush.request", "u_column*.u_flush.acknowledge", "u_column*.u_flush.v_reset_pending"]
reason = "the flush request, its acknowledge and the pending CLK_V reset of each column's FIFO flush are levels that stay until the other side answers, each through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_pool.u_flush.request", "u_pool.u_flush.acknowledge", "u_pool.u_flush.v_reset_pending"]
reason = "the write pool's flush request, its acknowledge and the pending CLK_V reset are levels that stay until the other side answers, each through a two-flop synchronizer"

# vault sleep and clock gate control
[[crossing]]
scheme = "synchroniser"
from = ["u_column*.sleep_request", "u_vault*.ctl_asleep", "u_vault*.ctl_clock_request"]
reason = "the distributor's sleep request into CLK_V, the vault's asleep flag into CLK_Q and its pending ring handshake (CLK_R) into the gate control are levels, each through a two-flop synchronizer. The gate closes only when the synchronized request and the vault's own asleep flag agree"

# quadrant ring node status and enables
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.vault_enable", "u_column*.awake", "u_distributor.admission_enabled"]
reason = "VAULT_ENABLE into CLK_Q, and VAULT_AWAKE and the admission flag into CLK_R, are independent levels, and every bit passes its own two-flop synchronizer"

# error response count snapshot, CLK_R and CLK_Q
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.u_error_counter.u_snapshot.request", "u_ring_node.u_error_counter.u_snapshot.acknowledge"]
reason = "the request and acknowledge of the free-running four-phase snapshot handshake of ERROR_RESPONSES, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.u_error_counter.u_snapshot.held"]
to = ["u_ring_node.u_error_counter.running_count"]
reason = "the clear flag is held in CLK_R while the snapshot handshake is pending, and the CLK_Q counter takes it only on its synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.u_error_counter.held_count"]
to = ["u_ring_node.u_error_counter.count"]
reason = "the count is held in CLK_Q from the snapshot until the next request has crossed, and CLK_R takes it only after its synchronized acknowledge has risen and fallen"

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

# each chain's last hop into its vault, whose chain 0 starts on CLK_R
[[crossing]]
scheme = "other"
from = ["scan*_lockup_end"]
to = ["u_vault*.scan_in"]
reason = "scan path from the top's last lockup latch (CLK_V) into the vault's first chain, whose first flops are on CLK_R; it is captured only in shift, where SCAN_CLK drives every tree and the latch gives half a period of hold, and in functional operation scan_en holds every SI deselected"
