===========================================================================
Both levels on the repaired vault (vault-route-7 and quadrant-route-18)
===========================================================================

0dd1f13 changed the vault's RTL after freeze to mend three faults that directed and random simulation found:
``ctl_asleep`` stayed high from SRX to the wake's PREA, so the column could stop CLK_V in mid-wake with the DRAM
out of self-refresh; a request could be taken at the SRE edge; and an install overwrote the corrected flag of an
entry that a hit still read. The vault's ports and outline stay as they were, so the quadrant's RTL and
synthesized netlist are unchanged, but every vault view is new. Both levels were therefore laid out again from
synthesis, with 11 threads (``make vault-views FLOW_THREADS=11``, then ``make quadrant-views
quadrant-route-image FREEZE_BLOCKS=1 FLOW_THREADS=11``). The quadrant takes routed rounds 1 to 5 only (3876b17):
rounds 6 to 19 aim clock pins from tables measured on quadrant-route-8 to -16 and run at dff1d10.

vault-route-7 and vault-signoff-10
==================================

The vault came out with the same outline (core 59.832 x 119.880 um, 57.9% at floorplan) and routed clean in
9 minutes. Stage times:

.. code-block:: text

   flow: 1_synth took 39.49 s        flow: 4_cts took 120.64 s
   flow: 3_1_global took 68.24 s     flow: 5_1_grt took 59.69 s
   flow: 3_place took 17.57 s        flow: 5_2_route took 530.03 s     drt: 0 violations
   setup_wns_CLK_V_ps 4.5   hold_wns_CLK_V_ps 3.4   (final report, flow's extraction)

``signoff run signoff/vault.toml --record -j 4`` passed:

.. code-block:: text

   PASS  bench        14 of 14 items passed, 504 s
   PASS  coverage     3 of 3 items passed, 851 s
   PASS  gatesim      20 of 20 items passed, 1048 s
   PASS  mutants      2 of 2 items passed, 1195 s
   PASS  rtl          6 of 6 items passed, 1281 s
   figures: synth_cells=24467 die_area_um2=7565.5 cell_area_um2=4991 power_mw=6.6477 setup_slack_ns=0.008228
            hold_slack_ns=0.00342
   SIGNOFF PASS vault: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - vault-signoff-8 (vault-route-6)
     - vault-signoff-10 (vault-route-7)
   * - setup, func, SS
     - +28.8 ps
     - +8.2 ps (``stage_address[8]`` to a clock gate's enable)
   * - hold, func, SS / TT / FF
     - +15.3 / +9.1 / +2.9 ps
     - +13.6 / +11.4 / +3.4 ps
   * - hold, shift, SS / TT / FF
     - +10.0 / +7.7 / +1.6 ps
     - +10.6 / +10.4 / +3.4 ps
   * - static IR drop, VSS / VDD
     - 0.22% / 0.24%
     - 0.24% / 0.24% at 6.65 mW
   * - cells synthesized, placed and routed
     - 24,448, 31,933
     - 24,467, 32,057
   * - cell area
     - 4,987 um2
     - 4,991 um2
   * - mutants, all and control
     - 29 of 30, 17 of 20
     - 29 of 30, 17 of 20 (runs/mutants.rst)

The own reports on the same database (``make report-physical report-clock-vault`` with sign-off's parasitics):

.. code-block:: text

   report: PASS hold_share/vault 7.02% (limit 8% of cell area)
   report: PASS slvt_share/vault 0.4% (limit 35% of cells)
   report: PASS utilization/vault/free 57.9% (planned 58%, allowed 55 to 66%)
   report: PASS clock/CLK_V/vault/SS/insertion 282.5 ps (limit 350 ps)
   report: PASS clock/CLK_V/vault/SS/skew 59.3 ps (limit 80 ps)
   GATESIM PASS scan: 4 chains shift their pattern with the traced length and polarity
   GATESIM PASS reset vault: no unknown control output in 4000 CLK_V cycles after reset

Setup at SS fell from +28.8 to +8.2 ps. The worst path (sign-off's report) runs from the ``stage_address[8]``
register through eight cells of the formatter to a clock gate's enable, none of them in the logic that the repair
changed, so the loss comes from the new placement.
