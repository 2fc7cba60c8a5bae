========================================================================
R10 at FF by the vaults' clock feeds: quadrant-route-21 and its sign-off
========================================================================

quadrant-route-20 met CLK_V skew, CLK_Q insertion and flat hold in the project's own reports on sign-off's
parasitics (runs/clock-repair.rst), but review case R10 held at FF for 3 vaults of 8, one fewer than
quadrant-route-17: vault 0 at 15.2 ps after the top's mean CLK_V arrival, vaults 2 and 5 at 15.8 and 15.7 ps,
vaults 6 and 7 at 19.4 and 25.9 ps. quadrant-route-21 is quadrant-route-20 with routed round 24 (bf9a2d8), which
changes masters alone: no cell moves, no wire changes, and the flow's final stage extracts the same wires again.

What the feeds allow
====================

A probe on quadrant-route-20's database (a scratch session with both corners and the flow's extraction, not kept)
timed each flavour of each cell between a column's clock gate and its vault's pin. Every swap moved the pin about 3.5
times as far at SS as at FF (for example vault 0's hang buffer to SL: -3.5 ps at SS, -1.1 ps at FF). CLK_V's skew
over the quadrant runs from the vaults' earliest registers to the top's latest, at 96.4 ps of 100 on
quadrant-route-20, so a vault may come earlier by 3.6 ps at SS (vault 6) to 8.7 ps (vault 3). The hang buffers of
vaults 2 and 5 had the fastest flavour already. The cells above them drive, on a second branch, the column's
SRAM clocks and its vault-side registers, and taking them faster alone moved the top's mean 0.3 ps earlier at SS,
which takes vault 3's port registers (14.7 ps at SS) beyond 15. A faster cell above the branch with a slower first
buffer on the branch keeps the branch where it was:

.. code-block:: text

   vault 2 clkdelay_CLK_V_11_1220936 to SL                       pin -3.9 SS -1.0 FF, mean -0.3 SS -0.1 FF
   vault 2 the same and clkdelay_CLK_V_11_1120935 to R           pin -4.0 SS -1.1 FF, mean +0.1 SS +0.1 FF

Round 24
========

For each vault whose port registers lie beyond 14.8 ps of the mean at SS or FF, predicted from the own flat report
on quadrant-route-20 plus this session's changes (TT taken midway), the round times every other flavour of each cell
of the vault's feed, up to and including the column's clock gate, and of the first buffer of each branch that
leaves it. It predicts combinations of up to three swaps by adding the timed changes, and applies the best that
keeps CLK_V's skew within 99 ps, no other vault beyond 14.8 ps or its present figure, the pin's slew within
52 ps, the top's mean within 0.3 ps (SS) and 0.2 ps (FF), and setup and hold at their floors (10.5 and 5.0 ps);
once timed, it keeps the swap if the same bounds hold. At 11 threads on a copy of the build, in 11 minutes:

.. code-block:: text

   eco: u_vault0 port registers SS -6.5..+8.2, TT -0.6..+11.1, FF +4.2..+14.6, ... FF +4.8..+15.2 before;
        clkvault_hang0 to BUFx6f_ASAP7_75t_SL, clkdelay_CLK_V_7_1220882 to BUFx4_ASAP7_75t_R,
        u_column0.u_clock_gate.u_icg to ICGx4_ASAP7_75t_SL
   eco: u_vault2 port registers SS -7.4..+7.3, TT -2.6..+9.1, FF +3.4..+13.7, ... FF +5.5..+15.8 before;
        u_column2.u_clock_gate.u_icg to ICGx4_ASAP7_75t_SL, clkdelay_CLK_V_11_1120935 to BUFx2_ASAP7_75t_R
   eco: u_vault5 port registers SS -7.2..+7.4, TT -1.5..+10.3, FF +4.1..+14.4, ... FF +5.4..+15.7 before;
        clkvault_hang5 to BUFx6f_ASAP7_75t_L, u_column5.u_clock_gate.u_icg to ICGx4_ASAP7_75t_SL,
        clkdelay_CLK_V_8_1020893 to BUFx2_ASAP7_75t_R
   eco: u_vault6 ... 0 combinations within the bounds; nothing kept
   eco: u_vault7 ... 0 combinations within the bounds; nothing kept
   eco: CLK_V skew 98.8 ps predicted; the top's mean +0.0 ps at SS and +0.0 ps at FF; setup 10.5 ps, hold 5.0 ps

Vaults 6 and 7 would need 4.3 and 10.9 ps at FF, which at SS is far beyond their 3.6 and 4.0 ps of skew room.

The own reports on quadrant-route-21
====================================

The own clock and flat reports read the flow's final netlist and extraction first (``make -k report-clock-quadrant
report-flat report-packer REPORT_QUADRANT_NETLIST=... REPORT_QUADRANT_SPEF=... REPORT_VAULT_OUT=build/signoff/vault11``),
and then quadrant-signoff-21's netlist and parasitics (``REPORT_QUADRANT_OUT=build/signoff/quadrant24``), which gave
every clock and functional flat figure again to the tenth of a picosecond. Predicted and read agree within 0.4 ps:

.. list-table::
   :header-rows: 1

   * - figure (own reports)
     - quadrant-route-17 (vault before the repair)
     - quadrant-route-20
     - quadrant-route-21
   * - CLK_V skew over the quadrant, SS
     - 97.8 ps
     - 96.4 ps
     - 98.7 ps (470.8 to 569.5 ps, from vault 2's earliest register)
   * - CLK_Q insertion, skew, SS
     - 337.6 ps, 72.0 ps
     - 341.5 ps, 57.3 ps
     - 341.5 ps, 57.3 ps
   * - flat hold, SS / TT / FF
     - CLK_R +28.5 / +18.0 / +9.4 ps
     - CLK_V +11.2 / +11.2 / +3.4, CLK_Q +6.2 / +5.0 / +5.0, CLK_R +11.3 / +8.0 / +7.1 ps
     - the same
   * - flat setup, SS
     - \-
     - CLK_V +8.2, CLK_Q +10.5 ps
     - the same (CLK_V worst inside vault 1, which the round did not touch)
   * - R10 vaults within 15 ps, SS / TT / FF
     - 8 / 7 / 4
     - 8 / 7 / 3
     - 8 / 7 / 6
   * - SRAM pins outside 30 to 50 ps
     - 12 of 56
     - 11 of 56
     - 11 of 56, the same pins

R10 on quadrant-route-21: at SS the farthest vault is vault 3 at 14.8 ps; at TT vault 7 reads 18.6 ps and the rest
lie within 14.4 ps; at FF vaults 0, 2 and 5 read 14.5, 13.7 and 14.5 ps, and vaults 6 and 7 19.3 and 25.9 ps. The
SRAM leads of columns 0, 2 and 5, whose branches the round slowed by a flavour, read 34.4 to 43.9 ps (39.6 to 49.6
before). Shift flat timing read setup +107.2 ps and hold +13.1 / +8.8 / +5.0 ps, the packer select +12.2 ps
(0 of 368 failing), as before. Hold-buffer share 7.72%, SLVT share 2.1% (1,429 of 66,938 cells, three more than
quadrant-route-20), cell area 9,599.7 um2.

quadrant-signoff-21
===================

``signoff run signoff/quadrant.toml --record -j 11 --out build/signoff/quadrant24 -D flow_build=<copy>`` at bf9a2d8,
on quadrant-route-21 in the copy of the build where round 24 ran (about two hours), passed:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 3148 s
   PASS  ir           2 of 2 items passed, 6504 s
   figures: synth_cells=38782 cell_area_um2=9599.7 power_mw=253.34 setup_slack_ns=0.010481 hold_slack_ns=0.004963
   SIGNOFF PASS quadrant: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Every figure equals quadrant-signoff-20's but power (253.343 mW against 253.339): setup +10.5 ps at SS, hold +6.2 /
+5.0 / +5.0 ps at SS / TT / FF, shift output setup +107.6 ps, IR 2.16% (VSS) and 1.85% (VDD), mutants 27 of 30 and
19 of 20, coverage 99.3% and 98.9%, 36,131 cells, crossings 15 of 15 (333). The RTL match proved 11,724 of 11,736
registers' next states, where quadrant-signoff-20 counted 11,745 of 11,757; the same 12 rest on 64 random runs of
20,000 cycles with no difference. On its final netlist with vault-signoff-11's, ``make gatesim-scan-quadrant
gatesim-reset-quadrant`` passed: 8 chains of 8,249 to 8,318 cycles shift their pattern with the traced length and
polarity, and no control output is unknown in 799 CLK_V cycles after reset.

``.ci/run`` from a clean clone with an empty HOME passed at 99a813d: 7 of 7 steps, the quadrant's function step
the longest at 1,469 s. Not run: ``make model`` (the RTL did not change), and a rerun of the quadrant's chain from a
clean checkout to check that rounds 1 to 24 repeat.
