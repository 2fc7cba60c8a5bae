=====================================================================================
SRAM clock pins retapped again, and vault pins by flavour (quadrant-route-16 and -17)
=====================================================================================

quadrant-route-15 (runs/sram-retap.rst) left 17 of the 56 SRAM clock pins outside 30 to 50 ps ahead of the
registers that launch their inputs, and review case R10 open at TT and FF. This record gives seven more routed rounds
and what they reached. A trial before them, lines of clock buffers for the vault pins, is in runs/vault-lines.rst.

Rounds 13 to 16 (quadrant-route-16)
===================================

``flow/quadrant/eco.tcl`` and ``flow/flow.mk`` add four routed rounds after the twelfth, run by hand in order on
quadrant-route-15's database with 11 threads, then ``make quadrant-views quadrant-route-image FREEZE_BLOCKS=1
FLOW_THREADS=11``.

- Round 13 takes each pin that the own report on quadrant-route-15 (sign-off's parasitics) read outside 30 to 50
  ps, as round 9 did, with three changes from what round 9 showed: a pin moved to another tap is predicted 6 ps
  nearer its registers, since its new input loads that tap; taps lie within 8 um; and the hang buffer may take
  another size as well as another flavour. It routes the changed nets and repairs nothing.
- Round 14 trims flavours on the extracted wires and repairs hold; rounds 15 and 16 repair hold alone.

.. code-block:: text

   eco: 9 SRAM hang buffers on other taps, 2 of other flavour; predicted leads 7.1 to 60.7 ps, 10 outside 30 to 50   (round 13)
   eco: 0 violations
   eco: 0 SRAM hang buffers of other flavour; leads 7.4 to 61.2 ps, 12 outside 30 to 50                             (round 14)
   end hold: 96 delay cells, 0 endpoints still short, 0 of them held back by setup
   eco: 0 violations
   end hold: 1 delay cells, 0 endpoints still short ... eco: 0 violations                                           (round 15)
   end hold: 0 delay cells ... eco: 0 violations                                                                    (round 16)

Every routed round ended clean. 80 of the 97 hold cells went to scan inputs in the packer, whose CLK_Q chains
took the new hang-buffer inputs, as in round 10.

The own reports on quadrant-route-16's final netlist and the flow's extraction (``make -k report-clock-quadrant
report-flat-func-{SS,TT,FF} report-flat-shift-{SS,TT,FF}`` with ``REPORT_QUADRANT_NETLIST`` and
``REPORT_QUADRANT_SPEF``), against quadrant-route-15:

.. code-block:: text

   report: figure sram_lead/SS 56 clock pins 8.3 to 68.8 ps ahead of their launching registers, 12 outside 30 to 50
   report: PASS clock/CLK_V/quadrant/SS/skew 97.8 ps (limit 100 ps)
   report: PASS clock/CLK_Q/quadrant/SS/skew 72.0 ps (limit 80 ps)
   report: PASS hold/func/FF/CLK_V 1.7 ps (limit 0 ps, worst at u_column6.u_staging_sram1.u_macro/wdata_in[58])
   report: figure port_spread/FF/mean 325.0 ps over 898 registers of the top, 330.9 ps over all 53250
   report: FAIL port_spread/FF/u_vault1 15.1 ps (limit 15 ps, 763 registers at 3.7 to 15.1 ps from the mean)

Of the ten pins that round 13 changed, the report read leads from 2.6 ps under its prediction to 19.6 ps over it
(column 5's second staging read clock, predicted 49.2 ps, read 68.8), seven of them over: unlike round 9's, most
pins came earlier than predicted, so the 6 ps allowance for loading made the predictions worse more often than
better. Column 4's header read clock,
not moved, came 6 ps later (29.1 to 22.9 ps), because column 4's first staging write clock joined its tap. The SRAM
pins outside 30 to 50 ps fell from 17 to 12, but the top's mean CLK_V arrival at FF moved 0.2 ps earlier and vault
1's latest port register came 15.1 ps after it, against 14.9 before: one more vault over 15 ps at FF.

Rounds 17 to 19 (quadrant-route-17)
===================================

- Round 17 changes masters alone. Each vault pin whose farthest port register lies over 14.5 ps from the mean at SS
  or FF, predicted from this session's arrival and the view's latency plus each vault's difference between
  quadrant-route-16's flat report and this session, takes the flavour of its hang buffer's size that brings that
  figure lowest by at least 0.5 ps, while its earliest port register at SS stays within 11 ps of the mean (CLK_V's
  skew bound).
- Rounds 18 and 19 repair hold, with 6 ps more than the margin at the staging SRAMs' write data and masks: a vault
  pin that comes earlier at FF takes hold from the vault's writes there, 1.7 to 2.2 ps at FF in flat timing for
  vaults 1, 6 and 7 (a one-off sta query on quadrant-signoff-15's parasitics), and flat timing read hold there up to 5.7 ps worse than the routed rounds' own session.

.. code-block:: text

   eco: u_vault6 port registers SS -8.5..+6.3, FF +5.8..+17.2 with BUFx3_ASAP7_75t_L; SS -0.8..+13.9, FF +8.3..+19.7 with BUFx3_ASAP7_75t_R
   eco: u_vault7 port registers SS -9.8..+5.0, FF +12.5..+23.9 with BUFx12f_ASAP7_75t_SL; SS -6.7..+8.1, FF +13.4..+24.8 with BUFx12f_ASAP7_75t_L
   eco: round 17 changes masters alone: no repair and no routing

No flavour of vault 1's hang buffer (BUFx6f, in R) came 0.5 ps lower, and vaults 0 and 3 have theirs in the fastest
flavour already. Rounds 18 and 19:

.. code-block:: text

   end hold: 15 endpoints short of 5.0 ps, with 15 endpoints of input ports held to 16.8 ps                        (round 18)
   end hold: 15 delay cells, 0 endpoints still short, 0 of them held back by setup
   eco: 0 violations
   end hold: 1 endpoints short of 5.0 ps, with 0 endpoints of input ports held to 16.7 ps                          (round 19)
   end hold: 1 endpoints named by pattern held to more
   end hold: 1 delay cells, 0 endpoints still short, 0 of them held back by setup
   eco: 0 violations

Round 18's first line counted the write-data endpoints held to more among the input ports' endpoints; the message
was split before round 19, which changes no cell. All 16 cells went to staging SRAM write data: 10 in column 6, 4
in column 7 and 2 in column 1. After the final stage (``make quadrant-views quadrant-route-image FREEZE_BLOCKS=1
FLOW_THREADS=11``), the flow's final report reads setup CLK_V +58.0, CLK_Q +6.2 and CLK_R +3,535.4 ps, hold CLK_V
+5.0, CLK_Q +5.1 and CLK_R +10.5 ps.

The own reports on quadrant-route-17's final netlist and the flow's extraction, as above:

.. code-block:: text

   report: figure sram_lead/SS 56 clock pins 8.3 to 68.8 ps ahead of their launching registers, 12 outside 30 to 50
   report: PASS clock/CLK_V/quadrant/SS/skew 97.8 ps (limit 100 ps)
   report: PASS hold/func/FF/CLK_V 4.4 ps (limit 0 ps, worst at u_vault0/u_formatter/miss_data_q[0][204]$_DFF_P_/SI)
   report: PASS port_spread/SS/u_vault6 9.0 ps (limit 15 ps, 763 registers at -9.0 to 5.8 ps from the mean)
   report: PASS port_spread/TT/u_vault6 12.6 ps (limit 15 ps, 763 registers at -0.2 to 12.6 ps from the mean)
   report: FAIL port_spread/TT/u_vault7 17.7 ps (limit 15 ps, 763 registers at 4.9 to 17.7 ps from the mean)
   report: PASS port_spread/FF/u_vault1 15.0 ps (limit 15 ps, 763 registers at 3.6 to 15.0 ps from the mean)
   report: FAIL port_spread/FF/u_vault6 17.6 ps (limit 15 ps, 763 registers at 6.3 to 17.6 ps from the mean)
   report: FAIL port_spread/FF/u_vault7 25.0 ps (limit 15 ps, 763 registers at 13.6 to 25.0 ps from the mean)

Against quadrant-route-15: SRAM pins outside 30 to 50 ps from 17 to 12 (6 short, from 8.3 ps, and 6 long, up to
68.8 ps, against 13 and 4 before); R10 misses from 6 to 5 (TT: vault 7 alone, 17.7 ps; FF: vaults 0, 3, 6 and 7 at
20.6, 16.6, 17.6 and 25.0 ps), vault 1 back to 15.0 ps at FF as the mean came back; flat hold at FF from +1.7 to
+4.4 ps, the staging SRAMs' write data no longer the worst; CLK_V and CLK_Q insertion and skew as before.

Sign-off (quadrant-signoff-16 and -17)
======================================

``signoff run signoff/quadrant.toml --record -j 8`` on quadrant-route-16 and then on quadrant-route-17, each with
vault-signoff-8's outputs as the vault's level:

.. code-block:: text

   SIGNOFF PASS quadrant: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record              (quadrant-signoff-16)
   PASS  slack        36 of 36 items passed, 2713 s                                                      (quadrant-signoff-17)
   PASS  ir           2 of 2 items passed, 2532 s
   PASS  clocks       13 of 13 items passed, 4730 s
   PASS  routing      5 of 5 items passed, 5000 s
   figures: ... cell_area_um2=9653.4 wire_length_um=1.296e+06 power_mw=254.01 period_ns=1.25 setup_slack_ns=0.006219 hold_slack_ns=0.005024 ...
   SIGNOFF PASS quadrant: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

quadrant-signoff-17's timing reads func setup +6.2 ps at SS and hold +6.8, +5.1 and +5.0 ps at SS, TT and FF,
shift setup +98.2 ps at SS and hold +6.8, +5.1 and +5.1 ps, and its drop analysis VSS 2.17% and VDD 1.85% at
column 7's header SRAM, as before. The own reports on its parasitics (``make report-clock report-flat
report-packer`` with ``REPORT_QUADRANT_OUT`` at its outputs) read every figure of the flow-extraction section above
alike, the packer select at +6.2 ps with 0 of 368 endpoints failing, and flat shift hold +14.7, +5.7 and +5.1 ps.
``make report-physical`` on quadrant-route-17's database reads the hold-buffer share at 8.22% (793.2 of 9,653.4
um2) and SLVT at 5.1% (3,483 of 68,013 cells). The scan shift and four-state reset simulations on its final netlist
with vault-signoff-8's pass: 8 chains of 8,249 to 8,318 cycles, and no unknown control output in 799 CLK_V cycles
after reset.

quadrant-route-17 is the release. Left open: R10 at TT (vault 7) and FF (vaults 0, 3, 6 and 7) and the SRAM clock
lead (12 of 56 pins), each in ``signoff/pending``. Rounds 13 to 19 were run by hand in the order that ``flow/flow.mk``
gives them, with 11 threads (``FLOW_THREADS=11``). The committed flow differs from what ran only in two lines that
reach no database: round 18's hold message, split before round 19, and the comment at the head of the offsets file
that rounds 9 and 13 write. A second run of the committed rounds (commit 84fa33e) from the twelfth round's database, in a
build of its own with 11 threads, wrote after each round a database byte for byte the same as the first (SHA-256
faf35ab9e0156542..., 64e7df6988d64d3f..., d34f837a6eb435c8..., d7b3621236094400..., 1ceaa70545557baa...,
1c5afaf309f99d72... and f349264154f1bfe5... after rounds 13 to 19); its round 18 logged the split message, 15
endpoints named by pattern and none of the input ports.

