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

quadrant-route-6
================

The quadrant was rebuilt from synthesis on the frozen RTL with vault-route-5's views (``make quadrant-views
FREEZE_BLOCKS=1`` at 11 threads, from 08fc4ff up to detailed routing). The larger vault widened the row:

.. code-block:: text

   outline: core 578.016 x 225.990 um, die 580.176 x 228.150 um, channels 10.008 um

Three faults of the flow showed on the way, and each was fixed in the flow and the stage run again:

* The routed repair compared pin slack, which OpenSTA's ``get_property`` gives in ps, against margins
  converted to seconds. Every earlier routed repair therefore stopped at 0 ps whatever its margin, and its
  setup floor held nothing back. On quadrant-route-5's database 4,014 endpoints lay under 10 ps. The margins
  now read in ps, and the routed margin is 5 ps (08fc4ff).
* The clock sink buffers that the repair adds were looked up by the names given to ``insert_buffer``, which
  numbers them (e9427f2, ae134fc), and the final stage stopped on a net that kept the name of
  ``dfi4_command[0]`` ahead of that port's output buffer (2c99698).
* The second round's seven clock sink buffers were unextracted when its own hold repair ran, and read 44 ps
  each once routed. Three scan hops behind them missed hold by up to 18.7 ps at FF. A third round now
  repairs hold alone (70b7429).

.. list-table::
   :header-rows: 1

   * - stage
     - CLK_V (ps)
     - CLK_Q (ps)
     - cells
     - run time (s)
   * - placement
     - +69.4
     - +1.7
     - 46,825
     - 564 + 68
   * - clock tree
     - +31.8
     - +18.1
     - 61,150
     - 1,247
   * - global route
     - +27.4
     - +3.6
     - 64,395
     - 1,167
   * - before routing
     - +27.6
     - -12.9
     - 64,395
     - 39
   * - detailed route
     - \-
     - \-
     - \-
     - 1,529
   * - routed repair, three rounds
     - +45.9
     - +8.5
     - 66,194
     - 1,001 + 958 + 886

Global routing ended without overflow, and every detailed route and repair round with 0 violations. The
routed repair's own lines:

.. code-block:: text

   eco: CLK_V budgets count from u_column4.pool_offer$_SDFF_PN0_/CLK, +8.5 ps from the fast corner's mean
   flavour: round 0, 20 endpoints within 5.0 ps, worst -36.4 ps, 145 cells to SL
   eco: 10 drivers of inputs over 300 ps, 10 to the fastest flavour
   eco: 6 clock sinks buffered
   end hold: 1267 endpoints short of 5.0 ps, with 17 endpoints of input ports held to 13.5 ps
   end hold: 1756 delay cells, 1 endpoints still short, 1 of them held back by setup
   eco: round 2 ... 7 clock sinks buffered, 30 delay cells
   eco: round 3 ... end hold: 16 delay cells, 0 endpoints still short
   eco: 0 violations

The final report, with the extracted parasitics at SS and FF, read setup CLK_V +45.9 ps and CLK_Q +8.5 ps,
and hold CLK_V +5.1, CLK_Q +5.0 and CLK_R +6.7 ps. The shift session found nothing to swap, since vault 7's
scan output had 68 ps of setup in shift on this layout.

quadrant-signoff-8
==================

``signoff run signoff/quadrant.toml -j 12 --record`` on 70b7429 (with vault-signoff-7's run under
build/signoff/vault) read SIGNOFF FAIL with 26 checks passed, against 22 in quadrant-signoff-7:

.. code-block:: text

   FAIL  electrical   13 of 15 items passed, 2718 s
           fail pending/slew/func/SS: nothing fails under the pending row quadrant:electrical:slew/func/SS: remove the row
   FAIL  slack        36 of 38 items passed, 2719 s
           fail pending/hold/func/FF: nothing fails under the pending row quadrant:slack:hold/func/FF: remove the row
           fail pending/output_setup/shift/SS: nothing fails under the pending row quadrant:slack:output_setup/shift/SS: remove the row
   FAIL  clocks       12 of 15 items passed, 4968 s
           fail port_skew/func/FF/CLK_Q: 0.050742 ns (at most 0.05), u_packer/link_rsp_valid[0]$_SDFF_PN0_/CLK at 0.2671, mean 0.2163; 2 of 778 port registers over
           fail pending/slew/func/TT: nothing fails under the pending row quadrant:clocks:slew/func/TT: remove the row
   PASS  gatesim      20 of 20 items passed, 1012 s
   PASS  mutants      2 of 2 items passed, 1409 s
   figures: ... power_mw=252.29 period_ns=1.25 setup_slack_ns=0.008494 hold_slack_ns=0.005008 ...
   SIGNOFF FAIL quadrant (not signed off): 26 passed; failed: slack, clocks, electrical

Every miss of quadrant-signoff-7 closed, and those rows left ``signoff/pending``. One new miss stands: the
link port's response valid registers sit 50.7 ps after CLK_Q's mean arrival at FF, 0.7 ps over the limit,
while SS (38.6 ps) and TT (46.1 ps) pass. The tree stage balances CLK_Q at SS alone.

.. list-table::
   :header-rows: 1

   * - check
     - quadrant-signoff-7 (earlier RTL)
     - quadrant-signoff-8 (frozen RTL)
   * - setup, SS
     - +4.3 ps (CLK_Q)
     - +8.5 ps (CLK_Q)
   * - hold, worst corner
     - -6.1 ps (FF, rst_v_n)
     - +5.0 ps (FF)
   * - shift output setup, SS
     - -18.9 ps
     - +68.0 ps
   * - data slew, SS
     - 322.6 ps
     - 293.9 ps (limit 320)
   * - clock slew, TT
     - 65.4 ps
     - 52.7 ps (limit 60)
   * - CLK_Q port skew, SS / TT / FF
     - 32.0 / 36.3 / 39.4 ps
     - 38.6 / 46.1 / 50.7 ps (limit 50)
   * - gate-level runs
     - reset_all fails from one start state
     - 20 of 20 items pass
   * - mutants
     - 23 of 30, 17 of 20
     - 27 of 30, 19 of 20
   * - IR drop, VSS / VDD
     - 1.83% (quadrant-signoff-5)
     - 2.17% / 1.86% (limit 2.5)
   * - power, workload at TT
     - 249.4 mW
     - 252.3 mW

The SRAM paths rest on the typical-only fakeregfile views, so their slack and the power and IR figures are
estimates. The project's own clock, flat-timing and packer reports were not run on this layout.

Own reports on quadrant-route-6
===============================

``make -k -j4 report gatesim-scan-quadrant gatesim-reset-quadrant`` on 0504852, with sign-off's final
netlists and parasitics of vault-signoff-7 and quadrant-signoff-8:

.. code-block:: text

   report: PASS hold_share/quadrant 7.21% (limit 10% of cell area)
   report: PASS slvt_share/quadrant 2.2% (limit 35% of cells)
   report: FAIL clock/CLK_V/quadrant/SS/insertion 646.7 ps (limit 600 ps)
   report: FAIL clock/CLK_V/quadrant/SS/skew 163.1 ps (limit 100 ps)
   report: FAIL clock/CLK_Q/quadrant/SS/insertion 378.5 ps (limit 350 ps)
   report: PASS clock/CLK_Q/quadrant/SS/skew 77.6 ps (limit 80 ps)
   report: FAIL annotation/quadrant 74240 timed nets without full parasitics (limit 0, such as
           {u_vault0/clkbuf_0_u_formatter\/_06086_/Y} ...)
   report: FAIL port_spread/SS/u_vault5 47.6 ps (limit 15 ps, 763 registers at 9.0 to 47.6 ps from the mean)
   report: PASS packer/SS/packer_select 8.5 ps (limit 0 ps, worst at u_packer/link_rsp_flit1[116]$_DFF_P_/D)
   GATESIM PASS scan: 8 chains shift their pattern with the traced length and polarity
   GATESIM PASS reset quadrant: no unknown control output in 799 CLK_V cycles after reset

The flat sessions fail their own annotation check. The vault of the frozen RTL keeps its ``u_formatter``
hierarchy, and the names under it in the top's flat netlist do not match the vault's SPEF, so 74,240 nets
inside the vaults are timed without parasitics. The flat figures of these sessions (hold CLK_V -18.4 ps and
CLK_R -5.5 ps at SS, inside the vaults and at the ring node) are therefore not figures of the layout, and the
name mapping is the next fix of the report. The port-register spread rests on clock arrivals, which the same
sessions read, and carries the same caveat.

The CLK_Q port skew at FF traces to one leaf: ``clkbuf_leaf_331_clk_q_regs`` (BUFx8) takes 70.5 ps at FF
behind a delay cell that drives 41.8 fF, so the link port's response valid registers lie about 50 ps after the
mean. A faster flavour of that leaf, or one more sink cluster, is the candidate fix, and it was not tried in
this session.
