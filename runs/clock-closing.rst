=====================================================================================
CLK_Q and review case R10 at SS met by a sixth routed round (quadrant-route-10)
=====================================================================================

quadrant-route-8 passed sign-off (quadrant-signoff-11) but failed four of the project's own clock targets on
sign-off's parasitics: CLK_V skew over the quadrant (107.9 ps against 100), CLK_Q insertion and skew (365.7 ps
against 350, 88.1 ps against 80), the port-register spread of review case R10 (up to 19.8 ps at SS and 29.5 ps at
FF against 15) and the SRAM clock lead, which had been read only at the tree stage. This record gives what the
layout showed, what the sixth round changes, and what it reached.

What quadrant-route-8 showed
============================

All figures are at SS on quadrant-route-8's final netlists with sign-off's parasitics, from one-off queries in
sta that load the layout as the project's reports do (``load_timing`` and ``register_latencies`` of
``scripts/report/timing.tcl``); the queries themselves are not kept.

CLK_Q. 135 of 10,761 registers arrive after 350 ps; 36 arrive before 280 ps. The latest are the link port's skid
FLIT registers behind one copy of the skid gate (``_27804__split14``, an ICGx1 in the slow flavour), whose buffers
below had been swapped to the fastest flavour in the fourth round while the gate itself had not, and the packer's
scan lockups behind ``u_packer/_34646_``:

.. code-block:: text

   365.0 u_link_port.skid_flit[255]$_DFF_P_ :: clkbuf_2_0__f__27804__split14_gclk BUFx12f_ASAP7_75t_SL
         < clkbuf_0__27804__split14_gclk BUFx12f_ASAP7_75t_SL < _27804__split14 ICGx1_ASAP7_75t_L
         < gatedelay_0_0 BUFx2_ASAP7_75t_L < clkdelay_CLK_Q_13_0 BUFx2_ASAP7_75t_L
   365.7 scan3_lockup_1295 :: clkbuf_4_5_0_u_packer/_20388_ BUFx12f_ASAP7_75t_SL < ... < u_packer/_34646_ ICGx1_ASAP7_75t_L

The earliest are column 2's staging and header synchronizers at 277.6 ps.

CLK_V. The top's own 898 registers spread from 478.3 to 578.1 ps, as much as the whole limit; the latest are scan
lockup latches on column 3's gated tree (``clkbuf_3_4__f``, ``3_5__f`` and ``3_7__f`` of
``u_column3.u_clock_gate.gated_clk``, BUFx12f in the slow flavour, 570.8 to 578.1 ps), and the earliest over the
quadrant are vault registers (470.2 ps in vault 6). The vaults' own registers end by 554.4 ps.

R10. The reference is the mean CLK_V arrival over the top's own registers (513.6 ps at SS, 310.2 ps at FF). Each
vault's 763 port registers span 14.8 ps at SS and 11.4 ps at FF, and the fourth round had aimed them at the slow
corner alone. The path from the clock pin to a vault pin is mostly wire (the trunk to the column gates took
155.8 ps at SS and 112.1 ps at FF for vault 0, a ratio of 0.72), while the top's registers sit behind chains of
delay cells (the top's mean scales by 0.60), so at FF the port registers of vaults 0, 6 and 7 came 11 to 30 ps late.
A master change on a vault pin's hang buffer moves FF by about half what it moves SS.

The difference between flat timing and the ECO session's prediction (pin arrival plus the view's port latency)
follows the slew at the vault pin, which the view's single clock latency ignores: fitted over the eight vaults, it
is 1.9 ps plus 0.192 ps per ps of slow-corner pin slew at SS, and 1.8 ps plus 0.066 ps per ps at FF, with
residuals under 0.8 ps (pin slews 24.3 to 50.0 ps).

SRAM clock lead. The clock report now reads each SRAM clock pin on the routed layout (``make report-bad-sram-lead``
is seen to fail on a pin moved onto the clk_q port's net). On quadrant-route-8 the 56 pins lie -10.3 to 89.8 ps
ahead of the mean of their launching registers, 29 of them outside 30 to 50 ps, against 6.4 to 41.6 ps read at the
tree stage.

The sixth round
===============

``flow/quadrant/eco.tcl`` adds a sixth round on the routed database of the fifth, and a seventh that repairs hold
alone. The first five rounds are unchanged; the new code acts only in round 6.

- Late subtrees: the walk from each register beyond the late bound now goes on through clock gates, and a buffer
  or gate qualifies when all its registers lie beyond an early bound (CLK_Q 360 and 325 ps, CLK_V 590 and 560 ps,
  in the session's own terms, which read the latest registers 6 to 10% later than the report). Each takes the
  fastest flavour, which keeps the layout and the wires, unless setup falls below its floor.
- Vault pins at both corners: each hang buffer takes the size and flavour (BUFx3 to BUFx24, three flavours) whose
  port registers, predicted with each vault's own flat offset and the fitted slope in pin slew, lie nearest the
  top's mean at the worse of SS and FF, so long as the vault's earliest register (42.8 ps ahead of its earliest
  port register) stays within 99 ps of the top's latest.
- SRAM pins: each SRAM's hang buffer takes the size and flavour that brings its lead nearest 40 ps at SS, within
  the setup floor and the clock slew bound.
- Hold: the round's endpoint repair, then the seventh round's.

quadrant-route-10
=================

quadrant-route-10 is quadrant-route-8's routed database after its fifth round (the same five rounds rebuild it
from the committed flow), with rounds 6 and 7 run by hand in order with 11 threads, then ``make quadrant-views
quadrant-route-image`` with ``FREEZE_BLOCKS=1`` on vault-route-6's views. The sixth round read, in its own
terms:

.. code-block:: text

   eco: the top's latest CLK_V register 59.3 ps after its mean here, 64.5 ps in flat timing
   late_subtrees: CLK_Q round 1, latest register at 403.8 ps, 3843 beyond 360.0 ps
   late_subtrees: CLK_Q round 1, 415 of 1152 buffers to the fastest flavour, setup 6.3 ps
   late_subtrees: CLK_Q round 2, latest register at 365.7 ps, 2 beyond 360.0 ps
   late_subtrees: CLK_V round 1, latest register at 615.3 ps, 22 beyond 590.0 ps
   late_subtrees: CLK_V round 1, 99 of 101 buffers to the fastest flavour, setup 6.3 ps
   late_subtrees: CLK_V round 2, latest register at 593.5 ps, 5 beyond 590.0 ps
   eco: the top's latest CLK_V register now 48.9 ps after its mean in flat terms
   eco: u_vault0 port registers within 22.1 ps (SS -7.0..+7.8, FF +10.7..+22.1), skew 98.6 ps, with BUFx12f_ASAP7_75t_SL; 28.5 ps (SS +7.5..+22.3, FF +17.1..+28.5), skew 84.2 ps, with BUFx4_ASAP7_75t_L
   eco: u_vault1 port registers within 15.4 ps (SS -4.1..+10.7, FF +4.0..+15.4), skew 95.7 ps, with BUFx6f_ASAP7_75t_R; ...
   eco: u_vault2 port registers within 13.6 ps (SS -3.6..+11.2, FF +2.2..+13.6), skew 95.3 ps, with BUFx6f_ASAP7_75t_L; ...
   eco: u_vault3 port registers within 18.1 ps (SS -2.5..+12.3, FF +6.7..+18.1), skew 94.2 ps, with BUFx6f_ASAP7_75t_SL; ...
   eco: u_vault4 port registers within 15.3 ps (SS +0.5..+15.3, FF +2.5..+13.9), skew 91.2 ps, with BUFx12f_ASAP7_75t_SL; ...
   eco: u_vault5 port registers within 10.9 ps (SS -7.2..+7.6, FF -0.5..+10.9), skew 98.8 ps, with BUFx6f_ASAP7_75t_L; ...
   eco: u_vault6 port registers within 20.0 ps (SS -0.3..+14.5, FF +8.6..+20.0), skew 92.0 ps, with BUFx3_ASAP7_75t_R; ...
   eco: u_vault7 port registers within 24.7 ps (SS -6.1..+8.7, FF +13.3..+24.7), skew 97.8 ps, with BUFx12f_ASAP7_75t_L; ...
   eco: 56 SRAM clock pins -11.2 to 95.8 ps ahead, setup 6.3 ps
   end hold: 327 endpoints short of 5.0 ps, with 0 endpoints of input ports held to 5.0 ps
   end hold: 349 delay cells, 0 endpoints still short, 0 of them held back by setup
   eco: 164 violations

The skew bound held every vault pin back from the FF target: where SS and FF pull apart by 11 to 17 ps, no master
serves both, and the prediction leaves vaults 0, 3, 6 and 7 over 15 ps at FF. The SRAM trim changed few pins: the
pins whose lead was too short already hung behind the fastest buffer, and a later pin on a staging SRAM's read
clock delays its read data into the packer, whose setup (+6.3 ps) set the floor.

The detailed routing of the sixth round stopped at 164 markers, mostly spacing and shorts between the new hold
cells' nets in the packer and the power rails, which 60 further iterations never reduced. The routing step now
takes up, in the next round, every signal net that the last round's report names (71 nets), and the seventh
round routed clean:

.. code-block:: text

   end hold: 35 endpoints short of 5.0 ps, with 23 endpoints of input ports held to 17.6 ps
   end hold: 38 delay cells, 0 endpoints still short, 0 of them held back by setup
   eco: 71 nets with violations in the last round's routing to route again
   eco: 0 violations

Own reports before sign-off
---------------------------

Read on quadrant-route-10's final netlist and the flow's own extraction (``6_final.spef``) with vault-signoff-8's
parasitics for the vaults (``make report-clock-quadrant report-flat-func-SS report-flat-func-FF`` with
``REPORT_QUADRANT_NETLIST`` and ``REPORT_QUADRANT_SPEF``):

.. code-block:: text

   report: PASS clock/CLK_Q/quadrant/SS/insertion 328.7 ps (limit 350 ps)
   report: PASS clock/CLK_Q/quadrant/SS/skew 61.5 ps (limit 80 ps)
   report: PASS clock/CLK_V/quadrant/SS/insertion 558.8 ps (limit 600 ps)
   report: FAIL clock/CLK_V/quadrant/SS/skew 102.2 ps (limit 100 ps)
   report: figure sram_lead/SS 56 clock pins -11.1 to 92.8 ps ahead of their launching registers, 32 outside 30 to 50
   report: PASS port_spread/SS/u_vault0 10.5 ps (limit 15 ps, 763 registers at -10.5 to 4.2 ps from the mean)
   ... all eight vaults within 15 ps at SS, the largest 13.4 ps (vault 6)
   report: FAIL port_spread/FF/u_vault0 20.2 ps (limit 15 ps, 763 registers at 8.8 to 20.2 ps from the mean)
   ... at FF vaults 1, 2, 4 and 5 within 15 ps, vaults 0, 3, 6 and 7 at 20.2, 16.6, 19.6 and 24.7 ps
   report: FAIL hold/func/FF/CLK_V -2.3 ps (limit 0 ps, worst at u_column4.u_staging_sram1.u_macro/wdata_in[60])

A one-off sta query at FF on the same inputs (every hold endpoint under 3 ps) listed eight, all data inputs of the staging
SRAMs that the vaults write, from -2.28 ps (column 4's ``wdata_in[60]``) to -0.18 ps. The ECO session had left
each at its 5 ps margin through the vault's view.

quadrant-route-11, not kept
===========================

Two more rounds were run on quadrant-route-10's database, in a build of their own (commits 440672e, b1925fe and
3a08d24 of the working line, reverted afterwards). The eighth aimed the vault pins again, with the figures above
and a skew bound of 97 ps, and gave the staging SRAMs' write inputs 8 ps more hold margin. It predicted CLK_V skew
at 96.4 ps and the port registers within 15 ps at SS for all eight vaults, but its bound moved vaults 1 and 7 later,
which left three vaults within 15 ps at FF where quadrant-route-10 has four:

.. code-block:: text

   eco: u_vault0 port registers within 22.5 ps (SS -1.2..+13.6, FF +11.1..+22.5), skew 92.8 ps, with BUFx6f_ASAP7_75t_R; 20.2 ps (...), skew 102.1 ps, with BUFx12f_ASAP7_75t_SL
   eco: u_vault5 port registers within 12.2 ps (SS -2.8..+12.0, FF +0.8..+12.2), skew 94.4 ps, with BUFx6f_ASAP7_75t_R; 9.9 ps (...), skew 101.3 ps, with BUFx6f_ASAP7_75t_L
   end hold: 43 endpoints short of 5.0 ps, with 39 endpoints of input ports held to 17.6 ps
   end hold: 43 delay cells, 0 endpoints still short, 0 of them held back by setup
   eco: 359 violations

Its routing stopped at 359 markers, nearly all shorts and end-of-line spacing on the vaults' response FLIT nets at
the staging SRAMs' write pins, on M4, where its delay cells stood: those pins lie along one edge, and the cells
left their wires no room. The ninth round (hold alone, the marked nets routed again) met the same pin without an
access point (DRT-1231) and ended at 627 markers. A hold repair at those inputs needs its cells away from the
SRAM edge, on the vault's side of the net; that was not tried, and quadrant-route-10 is the
layout taken to sign-off.

quadrant-signoff-12
===================

``signoff run signoff/quadrant.toml --record -j 8`` on quadrant-route-10 with vault-route-6's views:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 2610 s
   PASS  corners      11 of 11 items passed, 2611 s
   PASS  drc          3 of 3 items passed, 4293 s
   PASS  clocks       13 of 13 items passed, 4636 s
   PASS  ir           2 of 2 items passed, 5264 s
   PASS  routing      5 of 5 items passed, 5495 s
   figures: ... cell_area_um2=9631 wire_length_um=1.2954e+06 power_mw=253.96 period_ns=1.25 setup_slack_ns=0.006208 hold_slack_ns=0.003447 ...
   SIGNOFF PASS quadrant: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

By mode and corner (``report.json``): func setup +6.2 / +192.8 / +245.0 ps and hold +5.0 / +5.2 / +3.4 ps at
SS / TT / FF, shift setup +95.7 / +285.8 / +406.0 ps and hold +5.0 / +5.2 / +3.4 ps. Static IR drop VSS 2.17%
(15.2 mV) and VDD 1.85% (13.0 mV), both worst at column 7's header SRAM (549.95, 82.1 um). Sign-off times the
quadrant with the vault's Liberty views, not flat.

The project's own reports on sign-off's final netlists and parasitics (``make report``, and ``make
gatesim-scan-quadrant gatesim-reset-quadrant`` on the final netlists with vault-signoff-8's) read the same clock
and flat figures as the flow's extraction above, and:

.. code-block:: text

   report: PASS hold_share/quadrant 8.01% (limit 10% of cell area)
   report: PASS slvt_share/quadrant 5.1% (limit 35% of cells)
   report: PASS packer/SS/packer_select 6.2 ps (limit 0 ps, worst at u_packer/link_rsp_flit1[17]$_DFF_P_/D)
   report: PASS hold/func/TT/CLK_V 5.4 ps (limit 0 ps, worst at u_pool.pool_data[218]$_DFF_P_/SI)
   report: FAIL port_spread/TT/u_vault6 16.4 ps (limit 15 ps, 763 registers at 3.6 to 16.4 ps from the mean)
   report: FAIL port_spread/TT/u_vault7 18.0 ps (limit 15 ps, 763 registers at 5.2 to 18.0 ps from the mean)
   report: PASS setup/shift/SS/SCAN_CLK 106.3 ps (limit 0 ps, worst at scan_out[7])
   report: PASS hold/shift/FF/SCAN_CLK 3.4 ps (limit 0 ps, worst at u_pool.u_sram3.u_macro/raddr_in[3])
   GATESIM PASS scan: 8 chains shift their pattern with the traced length and polarity
   GATESIM PASS reset quadrant: no unknown control output in 799 CLK_V cycles after reset

Against quadrant-route-8 the layout meets CLK_Q's insertion and skew and R10 at SS, and comes nearer on CLK_V's
skew (102.2 ps from 107.9) and R10 at TT and FF (6 and 4 of 8 vaults within 15 ps, from 1 and 1), at the cost of
flat hold at FF at eight staging SRAM inputs (-2.3 ps, from +1.0) and three more SRAM pins outside the lead window.
quadrant-route-10 is released in place of quadrant-route-8, with those four items open in ``signoff/pending``.
