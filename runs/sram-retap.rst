============================================================================
SRAM clock pins joined to taps beside their hang buffers (quadrant-route-15)
============================================================================

quadrant-route-14 passed sign-off (quadrant-signoff-14) with three of the project's own targets open on sign-off's
parasitics: the SRAM clock lead (56 pins -11.1 to 92.8 ps ahead of the registers that launch their inputs, 32
outside 30 to 50), review case R10 at TT and FF, and flat hold at FF (-2.3 ps at the write data of column 4's
second staging SRAM). This record gives what the layout showed, the four routed rounds added to the flow, and what
they reached.

What quadrant-route-14 showed
=============================

A one-off openroad query on quadrant-route-14's final database with the flow's extraction (``6_final.spef``),
loaded as the ECO rounds load it; the query is not kept. Each SRAM clock pin hangs behind its own buffer
(``clksram_hang*``), which stands where the tree's tap was when the tree was built, in the middle of the delay
chain or tree that feeds it. For every pin outside 30 to 50 ps, other nets of the same clock tree (the same
column gate's tree, or the ungated tree of a CLK_Q pin) have a pin within a few microns of the hang buffer: the
cells of one delay chain stand together, one cell (20 to 35 ps) apart in arrival. Examples from the query, with the
arrival at the nearest pin of the other net less the arrival at the hang buffer's input, at SS:

.. code-block:: text

   u_column4.u_staging_sram1 wclk, 23.5 ps ahead: clkdelay_CLK_V_2_220898_net at 0.7 um, -27.9 ps
   u_column1.u_staging_sram1 rclk, 92.8 ps ahead: clkdelay_CLK_Q_79_122011_net at 1.2 um, +53.3 ps
   u_pool.u_sram2 rclk, 13.4 ps ahead:            clkdelay_CLK_V_16_321088_net at 0.5 um, -27.9 ps

The eighth round of quadrant-route-12 (runs/sram-taps.rst) had moved hang buffers to taps tens of microns away, and
its wire model missed by up to 63 ps. Joining the buffer's input to a net beside it keeps the buffer and the wire
to the SRAM pin as they are.

Rounds 9 to 12
==============

``flow/quadrant/eco.tcl``, ``flow/lib/eco.tcl`` and ``flow/flow.mk`` add four routed rounds after the eighth. They
were run by hand in order on quadrant-route-14's routed database, each with 11 threads, and then ``make
quadrant-views quadrant-route-image FREEZE_BLOCKS=1 FLOW_THREADS=11``.

- Round 9 takes each pin whose lead in the own report on quadrant-route-14 (a table in ``flow/quadrant/eco.tcl``)
  lies outside 32 to 48 ps. It tries every net of the pin's tree with a pin within 20 um of the hang buffer and an
  edge of at most 40 ps there at SS, and every flavour of the buffer's size, and predicts the lead as the report's
  less the change in arrival at the buffer's input and the flavour's own change. The choice nearest the aim (40 ps;
  44 ps for a staging SRAM's write clock, whose inputs the vaults launch) stands where the setup and hold slack of
  the SRAM pins that it moves keep the round's floors; a staging SRAM's write inputs keep 8 ps more hold, for the
  gap between flat timing and this session's view of the vault. The round routes the changed nets and repairs
  nothing, since they are unextracted, and keeps each pin's difference between the report's lead and its own.
- Round 10 reads the new nets extracted, trims any pin outside 33 to 47 ps by its buffer's flavour, and repairs hold.
- Rounds 11 and 12 repair hold alone. Each routed round takes up again the nets that the routing of the round
  before left with violations.

The round logs read:

.. code-block:: text

   eco: 30 SRAM hang buffers on other taps, 2 of other flavour; predicted leads 12.4 to 60.2 ps, 7 outside 30 to 50   (round 9)
   eco: 52 nets to route again ... eco: 134 violations
   eco: 0 SRAM hang buffers of other flavour; leads 6.2 to 60.2 ps, 17 outside 30 to 50                             (round 10)
   end hold: 257 delay cells, 0 endpoints still short, 0 of them held back by setup
   eco: 86 nets with violations in the last round's routing to route again ... eco: 0 violations
   end hold: 12 delay cells, 0 endpoints still short ... eco: 136 violations                                        (round 11)
   end hold: 0 delay cells ... eco: 100 nets with violations in the last round's routing to route again              (round 12)
   eco: 0 violations

What the rounds showed:

- The predictions held for the nearest taps and not beyond. Over the 30 moved pins, the report's lead afterwards
  lay from 24.8 ps short of the prediction to 10.5 ps over it, 6.0 ps short in the median: each new input loads
  the tap's net, which comes later with all its loads. The three pins moved to taps 14 to 16.5 um away came out
  later than before (column 5's staging read clocks from 27.1 and 29.6 to 18.0 and 20.0 ps, the pool's fourth read
  clock from 24.6 to 20.5 ps), and two overshot (column 2's first staging read clock from 68.2 to 26.8 ps, column
  6's from 19.4 to 55.6 ps).
- Two staging write clocks that came too early, column 3's at 58.4 and 60.2 ps, were left: a later edge takes hold
  from their write inputs, which the vaults launch, below the round's floor.
- The tenth round's 257 hold cells went mostly to scan inputs in the packer (163), whose CLK_Q chains took new
  hang-buffer inputs, and 14 to the read addresses of column 5's staging SRAMs.
- Routing: a round that starts from a clean database stopped with 134 and 136 violations that its later iterations
  never reduced, as the trials on quadrant-route-10 had (runs/latest-sinks.rst); the round after it, which took up
  the nets named in the report, routed clean both times.

Own reports before sign-off
===========================

On quadrant-route-15's final netlist and the flow's extraction (``6_final.spef``), with vault-signoff-8's parasitics
for the vaults (``make -k report-clock-quadrant report-flat-func-{SS,TT,FF} report-flat-shift-{SS,TT,FF}`` with
``REPORT_QUADRANT_NETLIST`` and ``REPORT_QUADRANT_SPEF``):

.. code-block:: text

   report: PASS clock/CLK_V/quadrant/SS/insertion 555.6 ps (limit 600 ps)
   report: PASS clock/CLK_V/quadrant/SS/skew 97.8 ps (limit 100 ps)
   report: PASS clock/CLK_Q/quadrant/SS/insertion 337.6 ps (limit 350 ps)
   report: PASS clock/CLK_Q/quadrant/SS/skew 72.0 ps (limit 80 ps)
   report: figure sram_lead/SS 56 clock pins 7.1 to 61.4 ps ahead of their launching registers, 17 outside 30 to 50
   report: PASS hold/func/FF/CLK_V 1.7 ps (limit 0 ps, worst at u_column6.u_staging_sram1.u_macro/wdata_in[58])
   report: FAIL port_spread/TT/u_vault6 16.5 ps (limit 15 ps, 763 registers at 3.7 to 16.5 ps from the mean)
   report: FAIL port_spread/TT/u_vault7 18.1 ps (limit 15 ps, 763 registers at 5.3 to 18.1 ps from the mean)
   report: FAIL port_spread/FF/u_vault0 20.6 ps (limit 15 ps, 763 registers at 9.2 to 20.6 ps from the mean)
   report: FAIL port_spread/FF/u_vault3 16.5 ps (limit 15 ps, 763 registers at 5.1 to 16.5 ps from the mean)
   report: FAIL port_spread/FF/u_vault6 19.5 ps (limit 15 ps, 763 registers at 8.1 to 19.5 ps from the mean)
   report: FAIL port_spread/FF/u_vault7 24.6 ps (limit 15 ps, 763 registers at 13.2 to 24.6 ps from the mean)
   report: PASS hold/shift/FF/SCAN_CLK 5.1 ps (limit 0 ps, worst at u_pool.pool_data[133]$_DFF_P_/SI)

Every vault's port registers lie within 15 ps of the mean at SS (largest 13.6 ps, vault 6). The SRAM pins still
outside 30 to 50 ps: 13 short, from 7.1 ps (column 7's second staging read clock) to 29.5 ps, five of them within
1 ps of 30, most on CLK_Q; and four long, 53.2 to 61.4 ps, the staging write clocks of columns 3 and 5 and column 6's
first staging read clock. Against quadrant-route-14: the SRAM pins outside 30 to 50 ps from 32 to 17, flat hold at
FF met (from -2.3 to +1.7 ps), R10 with the same vaults over 15 ps at TT and FF and each within 0.4 ps of before,
and CLK_V's skew 97.8 ps (96.9), CLK_Q's 72.0 ps (61.5) and its insertion 337.6 ps (328.7), all within their limits.

Sign-off (quadrant-signoff-15)
==============================

``signoff run signoff/quadrant.toml --record -j 8`` on quadrant-route-15, with vault-signoff-8's outputs as the
vault's level:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 2549 s
   PASS  clocks       13 of 13 items passed, 4141 s
   PASS  ir           2 of 2 items passed, 4541 s
   PASS  routing      5 of 5 items passed, 4764 s
   figures: ... cell_area_um2=9646.6 wire_length_um=1.2959e+06 power_mw=254.01 period_ns=1.25 setup_slack_ns=0.006252 hold_slack_ns=0.004903 ...
   SIGNOFF PASS quadrant: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Its timing reports read func setup +6.3 ps at SS and hold +6.8, +5.1 and +4.9 ps at SS, TT and FF, shift setup
+96.3 ps at SS and the same holds, and its drop analysis VSS 2.17% and VDD 1.85%, as on quadrant-signoff-14.

The project's own reports on sign-off's parasitics (``make report-clock report-flat report-packer`` with
``REPORT_QUADRANT_OUT`` at quadrant-signoff-15's outputs) read every figure of the section above as the flow's
extraction did, flat setup +6.3 ps (CLK_Q) and +21.1 ps (CLK_V) at SS, flat shift hold +14.2, +5.2 and +5.1 ps at
SS, TT and FF, and the packer select at +6.3 ps with 0 of 368 endpoints failing. ``make report-physical`` on
quadrant-route-15's database reads the hold-buffer share at 8.15% (786.6 of 9,646.6 um2) and SLVT at 5.1% (3,483 of
67,900 cells). The scan shift and four-state reset simulations on sign-off's final netlist with vault-signoff-8's
(``make gatesim-scan-quadrant gatesim-reset-quadrant``) pass: 8 chains of 8,249 to 8,318 cycles, and no unknown
control output in 799 CLK_V cycles after reset.

quadrant-route-15 is the release. Left open: review case R10 at TT and FF and the SRAM clock lead (17 of 56 pins),
each in ``signoff/pending``. Rounds 9 to 12 were first run by hand, in the order and with the thread count that
``flow/flow.mk`` gives them. A second run of the committed rounds (commit 9a288c3) from the eighth round's database,
in a build of its own with 11 threads, wrote after each round a database byte for byte the same as the first
(SHA-256 383f18cacdafbb2f..., 6009a8b93b2f98e6..., 64758cdc071891da... and c4f5d4f3b870b957... after rounds 9 to
12).
