=======================================================================
Both levels on the repaired vault (vault-route-7 and quadrant-route-18)
=======================================================================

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

quadrant-route-18
=================

The quadrant's synthesis gave the same netlist as before, and its floorplan took the vault's unchanged abstract.
Placement and routing then followed the new vault views. Stage times and the flow's own readings:

.. code-block:: text

   flow: 3_1_global took 291.19 s     flow: 5_2_route took 1175.41 s    drt: 0 violations
   flow: 4_cts took 1195.02 s         setup_wns_CLK_V_ps 31.1  setup_wns_CLK_Q_ps 16.5   (tree)
   flow: 5_1_grt took 894.98 s        setup_wns_CLK_V_ps 32.5  setup_wns_CLK_Q_ps 15.4   (global route, 0 overflow)
   flow: 5_3_eco took 2439.41 s       end hold: 2428 delay cells ...   eco: 901 violations      (round 1)
   flow: 5_3_eco_2 took 1611.22 s     end hold: 45 delay cells ...     eco: 228 violations      (round 2)
   flow: 5_3_eco_3 took 750.26 s      end hold: 6 delay cells ...      eco: 0 violations        (round 3)
   flow: 5_3_eco_4 took 861.79 s      end hold: 612 delay cells ...    eco: 0 violations        (round 4)
   flow: 5_3_eco_5 took 744.80 s      end hold: 1 delay cells ...      eco: 0 violations        (round 5)
   setup_wns_CLK_V_ps 67.2  setup_wns_CLK_Q_ps 6.0  hold_wns_CLK_V_ps 5.3  hold_wns_CLK_Q_ps 5.0   (final)

The extracted routed database read CLK_Q at -10.5 ps before the first round, which its 54 flavour swaps
recovered. The first round's 2,428 delay cells left 901 router markers, most of them in the packer's area below the
SRAM band (x 250 to 400 um, y under 56 um), which its later iterations did not reduce, and the second round, which took up the nets that
they named, left 228; the third routed clean, as on quadrant-route-10 to -15 a round after such a stop. The
fourth round's late-subtree swaps took CLK_Q's latest register from 424.4 to 394.1 ps in the flow's own terms
(899 still beyond its 360 ps bound, since the swaps stop at the clock gates) and aimed the vault pins:

.. code-block:: text

   eco: u_vault0 port registers -26.6 ps from the mean of 558.3 ps, -17.5 ps with BUFx4_ASAP7_75t_R
   eco: u_vault1 port registers -23.1 ps from the mean of 558.3 ps, +1.2 ps with BUFx4_ASAP7_75t_R
   eco: u_vault7 port registers -7.0 ps from the mean of 558.3 ps, -0.6 ps with BUFx3_ASAP7_75t_SL

Rounds 6 to 19 are not run: their tables were measured on quadrant-route-8 to -16.

quadrant-signoff-18 and the own reports
=======================================

``signoff run signoff/quadrant.toml --record -j 10`` (about 100 minutes) passed:

.. code-block:: text

   PASS  bench        15 of 15 items passed, 599 s
   PASS  mutants      2 of 2 items passed, 2130 s
   PASS  slack        36 of 36 items passed, 2221 s
   PASS  drc          3 of 3 items passed, 2762 s
   PASS  ir           2 of 2 items passed, 5445 s
   figures: synth_cells=38782 cell_area_um2=9573.8 power_mw=253.28 setup_slack_ns=0.006003 hold_slack_ns=0.005031
   SIGNOFF PASS quadrant: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The own reports on the same database with sign-off's parasitics (``make -k report-clock report-flat
report-packer REPORT_QUADRANT_OUT=build/signoff/quadrant``, ``make report-physical``) and the gate-level runs on
its final netlist with vault-signoff-10's:

.. code-block:: text

   report: FAIL clock/CLK_V/quadrant/SS/skew 115.2 ps (limit 100 ps)
   report: FAIL clock/CLK_Q/quadrant/SS/insertion 361.8 ps (limit 350 ps)
   report: figure sram_lead/SS 56 clock pins -6.7 to 96.7 ps ahead of their launching registers, 16 outside 30 to 50
   report: FAIL hold/func/FF/CLK_R -7.4 ps (limit 0 ps, worst at u_clocking.u_reset_sync_r.stage1$_DFF_P_/D)
   report: FAIL port_spread/SS/u_vault1 18.5 ps (limit 15 ps, 763 registers at 3.8 to 18.5 ps from the mean)
   report: FAIL port_spread/FF/u_vault7 28.8 ps (limit 15 ps, 763 registers at 18.5 to 28.8 ps from the mean)
   report: PASS packer/SS/packer_select 10.1 ps (limit 0 ps, worst at u_packer/link_rsp_flit0[82]$_DFF_P_/D)
   report: PASS hold_share/quadrant 7.47% (limit 10% of cell area)
   GATESIM PASS scan: 8 chains shift their pattern with the traced length and polarity
   GATESIM PASS reset quadrant: no unknown control output in 799 CLK_V cycles after reset

.. list-table::
   :header-rows: 1

   * - figure
     - quadrant-route-17 (vault before the repair, rounds 1 to 19)
     - quadrant-route-18 (repaired vault, rounds 1 to 5)
   * - sign-off setup, func, SS
     - +6.2 ps
     - +6.0 ps
   * - sign-off hold, func, SS / TT / FF
     - +6.8 / +5.1 / +5.0 ps
     - +5.4 / +6.2 / +5.0 ps
   * - static IR drop, VSS
     - 2.17% at 254.0 mW
     - 2.16% at 253.3 mW (estimate)
   * - CLK_V skew over the quadrant
     - 97.8 ps
     - 115.2 ps
   * - CLK_Q insertion, skew
     - 337.6 ps, 72.0 ps
     - 361.8 ps, 77.9 ps
   * - SRAM pins outside 30 to 50 ps
     - 12 of 56
     - 16 of 56
   * - R10 vaults within 15 ps, SS / TT / FF
     - 8 / 7 / 4
     - 1 / 4 / 2
   * - flat CLK_R hold, FF
     - +9.4 ps
     - -7.4 ps
   * - hold-buffer share, SLVT share
     - 8.22%, 5.1%
     - 7.47%, 2.1%

Both levels read SIGNOFF PASS. The own clock and flat reports fail where quadrant-route-8 to -17 needed rounds 6
to 19, which the new layout does not have, so CLK_V skew, CLK_Q insertion and the CLK_R reset input's flat hold
join R10 and the SRAM clock lead in ``signoff/pending``. The fourth round aimed seven vault pins within 1.4 ps of
the slow corner's mean in its own terms, and flat timing then read their port registers up to 18.5 ps after it;
the sixth round on quadrant-route-8 aimed the pins from such flat offsets, measured on that database. Not run: ``make model`` (the
protocol models do not change with this RTL) and a rerun of the flow from a second checkout to check that it
repeats.
