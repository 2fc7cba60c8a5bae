==============================================================
Vault sign-off on the first routed vault (vault-signoff-1, -2)
==============================================================

Both runs are ``signoff run signoff/vault.toml`` on vault-route-1, the whole configuration, with four jobs.
Each took about 35 minutes, most of it in the gate-level runs, mutants and DRC.

vault-signoff-1
===============

.. code-block:: text

   SIGNOFF FAIL vault (not signed off): 19 passed; failed: gatesim, equiv, rtl, structure, crossings, slack,
   electrical, record; open: mutants

Three causes stood behind most of the failures:

- The netlist written from the database joined ``scan_out[0]`` to ``dfi_command[3]``. Synthesis had tied the
  constant outputs to one net named ``scan_out[0]``. Stitching moved that port to the chain's new net, but the
  old net kept the name while it still drove ``dfi_command[3]``, and the Verilog writer then printed
  ``assign dfi_command[3] = scan_out[0]``. The layout itself was right, so LVS passed, while equiv (an output
  differs), structure (a net with drivers that can fight) and the gate-level runs failed. The final stage now
  gives such a net the name of a port that it drives, and logs each rename:
  ``final: net scan_out[0] renamed dfi_command[3]``.
- Shift hold: 288 to 489 endpoints, worst -60 ps, all functional paths from CLK_R registers to CLK_V
  registers. In shift one clock drives both roots, and the CLK_R tree (121 to 140 ps) is 80 ps faster than the
  CLK_V tree. These D inputs are not captured in shift, since every scan flop takes SI, but the kit's SDFH
  states one hold check on D without a condition on SE. The shift SDC now cuts hold from registers to the scan
  flops' D pins, with its reason.
- No ``[[crossing]]`` entries and no ``[[allow]]`` for the six unread header bits. Both were added from the
  run's own draft, with reasons.

vault-signoff-2
===============

After the rename (a rerun of the final stage only), the crossing and structure entries and the shift
exception:

.. code-block:: text

   SIGNOFF FAIL vault (not signed off): 21 passed; failed: gatesim, rtl, slack, electrical, constrained;
   open: mutants

.. list-table::
   :header-rows: 1

   * - figure
     - vault-signoff-2
   * - setup slack, func, SS / TT / FF
     - +17.1 / +170.2 / +197.5 ps
   * - hold slack, func, SS / TT / FF
     - +4.2 / +6.7 / +1.8 ps
   * - setup slack, shift, SS
     - +780 ps
   * - hold slack, shift, SS / TT / FF
     - -15.4 / -10.2 / -9.2 ps
   * - mean CLK_V arrival, SS
     - 236 ps
   * - ``clock_skew_ns``
     - 0.106
   * - power at TT, workload
     - 5.74 mW (clock 1.97 mW)
   * - IR drop
     - 0.24% (1.7 mV)
   * - DRC, LVS, router
     - clean (15,339 stock markers), 7 of 7, no violation
   * - placed cells, cell area, utilization
     - 25,213, 4,197 um2, 68.6%
   * - wire length
     - 152,690 um, 289,400 vias

What failed, and why:

- gatesim: every run from random and all-ones start states stops at the bench's own check, at the first CLK_V
  edge of reset: ``req_ready 1, rsp_valid 1, pool_req_valid 1 while rst_v_n is low``. The registers take the
  synchronous reset at that edge, and the bench samples the outputs before they do.
- mutants (open): the check's run without a mutant fails on the RTL as Yosys reads it. The bench changes
  ``rst_v_n`` in the time step of a clock edge, and the two readings of the design see that edge differently.
- rtl: 110 of 5,853 registers' next states differ from the RTL as read by slang (``u_queue.pool_q`` and
  others), while equiv finds the final netlist equal to its synthesis. Not diagnosed yet.
- slack: ``scan_in[3]`` to the first flop of chain 3 misses hold in shift by 15 ps. The flow repairs hold
  against the functional constraints, in which ``scan_in[1]`` to ``scan_in[3]`` count from CLK_V's mean, while
  in shift they count from SCAN_CLK's mean over both trees, which is earlier.
- electrical: 51 ports meet logic without a buffer. The flow now buffers every port before repair.
- constrained: 459 ports with hold cut in shift. The first form of the shift exception also cut hold from the
  ports, so it now starts at the registers only, and the vault's shift SDC keeps each port's functional minimum
  (the ports meet the quadrant's registers in shift too).

Not rerun after the last two SDC changes except by ``--only`` on the timing groups, recorded in the pending
list. The figures in ``runs/signoff.csv`` are this run's, written by ``--record``.
