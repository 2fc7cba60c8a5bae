===================================
Layouts on the RTL freeze (6426790)
===================================

vault-route-5 and vault-signoff-6
=================================

The vault was rebuilt from synthesis on the frozen RTL with the flow of c0d16a9 (``make vault-views`` at 12
threads, 20 minutes to the views). The linked reads and the six-entry miss FIFO grew the scan netlist, so the
floorplan, which sizes the core from the cell area at 58%, came out larger:

.. code-block:: text

   outline: core 59.832 x 119.880 um, die 61.992 x 122.040 um
   utilization_pct 57.9

The flow's final report read CLK_V +23.1 ps of setup and +6.1 ps of hold. Sign-off
(``signoff run signoff/vault.toml -j 4 --record``) passed:

.. code-block:: text

   PASS  slack        30 of 30 items passed, 209 s
   PASS  clocks       13 of 13 items passed, 842 s
   PASS  gatesim      18 of 18 items passed, 1324 s
   PASS  mutants      2 of 2 items passed, 1510 s
   figures: ... synth_cells=24448 die_area_um2=7565.5 core_area_um2=7172.7 cell_area_um2=4983.6 ...
            power_mw=6.6304 period_ns=1.25 setup_slack_ns=0.031049 hold_slack_ns=0.005205 ...
   SIGNOFF PASS vault: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

The own reports on the same database (``make report-physical report-clock-vault``):

.. code-block:: text

   report: PASS hold_share/vault 7.00% (limit 8% of cell area)
   report: PASS slvt_share/vault 0.6% (limit 35% of cells)
   report: PASS utilization/vault/free 57.9% (planned 58%, allowed 55 to 66%)
   report: PASS clock/CLK_V/vault/SS/insertion 276.0 ps (limit 350 ps)
   report: PASS clock/CLK_V/vault/SS/skew 59.6 ps (limit 80 ps)

.. list-table::
   :header-rows: 1

   * - figure
     - vault-signoff-5 (earlier RTL)
     - vault-signoff-6 (frozen RTL)
   * - die
     - 59.616 x 117.180 um
     - 61.992 x 122.040 um
   * - cells, buffers and ties aside
     - 21,575 synthesized
     - 22,565 (24,448 synthesized)
   * - setup, SS
     - +16.6 ps
     - +31.0 ps
   * - hold, worst corner
     - +4.6 ps (FF)
     - +5.2 ps (FF, shift)
   * - power, workload at TT
     - 6.28 mW
     - 6.63 mW
   * - mutants
     - 28 of 30, 17 of 20
     - 27 of 30, 15 of 20

The scan shift and four-state reset simulations on sign-off's final netlist (``make gatesim-scan-vault
gatesim-reset-vault``) pass:

.. code-block:: text

   GATESIM PASS scan: 4 chains shift their pattern with the traced length and polarity
   GATESIM PASS reset vault: no unknown control output in 4000 CLK_V cycles after reset

The mutant figures come from a new draw on the new RTL. Hold inside a block can read a few ps worse in flat
timing across the hierarchy than in the block alone, and the vault keeps 5.2 ps at FF. The quadrant's flat
report checks it.

vault-signoff-7
===============

The vault bench gained the queue run (85c750e), so sign-off was run again on the same layout with that bench
(``signoff run signoff/vault.toml -j 3 --record`` on cc172c4). It passed, with the figures of vault-signoff-6:

.. code-block:: text

   PASS  bench        14 of 14 items passed, 901 s
   PASS  coverage     3 of 3 items passed, 1462 s
   PASS  gatesim      20 of 20 items passed, 1673 s
   PASS  mutants      2 of 2 items passed, 1844 s
   all      pass 96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent)
   control  pass 85 % (at least 70), 17 of 20 caught (2 others proved equivalent)
   lines    pass 99.336 % (at least 90), 897 of 903 covered
   branches pass 98.768 % (at least 90), 401 of 406 covered
   SIGNOFF PASS vault: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
