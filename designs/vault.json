{
 "top": "mvc_vault",
 "files": [
  "rtl/common/mvc_pkg.sv",
  "rtl/common/mvc_clock_gate.sv",
  "rtl/common/mvc_handshake.sv",
  "rtl/common/mvc_reset_sync.sv",
  "rtl/common/mvc_ring_stage.sv",
  "rtl/common/mvc_sram_128x64.sv",
  "rtl/common/mvc_sram_32x46.sv",
  "rtl/common/mvc_sync.sv",
  "rtl/vault/mvc_secded_check.sv",
  "rtl/vault/mvc_secded_correct.sv",
  "rtl/vault/mvc_vault.sv",
  "rtl/vault/mvc_vault_formatter.sv",
  "rtl/vault/mvc_vault_read_buffer.sv",
  "rtl/vault/mvc_vault_read_path.sv",
  "rtl/vault/mvc_vault_request_queue.sv",
  "rtl/vault/mvc_vault_ring_node.sv",
  "rtl/vault/mvc_vault_scheduler.sv",
  "rtl/vault/mvc_vault_write_path.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk_v",
   "period_ns": 1.25,
   "target_ns": 1.25
  },
  {
   "port": "clk_r",
   "period_ns": 10.0,
   "target_ns": 10.0
  }
 ],
 "reset": {
  "port": "rst_v_n",
  "active": "low",
  "sync": true
 },
 "more_resets": [
  {
   "port": "rst_r_n",
   "active": "low",
   "sync": true
  }
 ],
 "bench": {
  "top": "vault_tb",
  "files": [
   "tb/mvc_ref_model.sv",
   "tb/mvc_dram_model.sv",
   "tb/mvc_ring_driver.sv",
   "tb/vault_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 25,
  "plusargs": [
   "+test=workload",
   "+test=ordering",
   "+test=ordering +seed=2",
   "+test=queue",
   "+test=ecc",
   "+test=refresh_reset",
   "+test=refresh_reset +seed=2",
   "+test=gating",
   "+test=ring",
   "+test=ring +seed=2"
  ],
  "timescale": "1ns/1ps"
 },
 "spec": "doc/spec.rst",
 "model": "tb/mvc_ref_model.sv",
 "macros": [],
 "platform": "asap7",
 "flow": {
  "config": "flow/vault/setup.tcl",
  "sdc": [
   "constraints/vault_func.sdc"
  ]
 },
 "goal": null,
 "lineage": {
  "kind": "own",
  "documents": []
 }
}