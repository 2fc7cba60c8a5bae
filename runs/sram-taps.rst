========================================================================================
SRAM clock pins by tap and the late lockup latches (quadrant-route-12 and -13, not kept)
========================================================================================

quadrant-route-10 passed sign-off (quadrant-signoff-12) with four of the project's own targets open on sign-off's
parasitics: CLK_V skew over the quadrant (102.2 ps against 100), the SRAM clock lead (32 of 56 pins outside 30 to
50 ps), review case R10 at TT and FF (vaults 6 and 7 at TT, 0, 3, 6 and 7 at FF) and flat hold at FF (-2.3 ps at
eight staging SRAM write inputs). This record gives what the layout showed, the rounds tried on it, and what they
reached.

What quadrant-route-10 showed
=============================

One-off sta queries on quadrant-route-10's final netlists with sign-off's parasitics, loaded as the project's
reports load them (``load_timing`` and ``register_latencies`` of ``scripts/report/timing.tcl``); the queries are
not kept.

Flat hold at FF. The worst path runs from vault 4's ``u_formatter/rsp_flit[124]`` register through its output
buffer to ``u_column4.u_staging_sram1.u_macro/wdata_in[60]``, with only wire on the top's side. The SRAM's write
clock reaches its pin through twelve delay cells of column 4's chain and its hang buffer, and 35.9 ps of wire at
FF between the hang buffer (BUFx8, at its tap) and the pin, which arrives with an 83 ps edge: the clock pin comes
20 ps after the launching register at FF, against the SRAM's 50 ps hold.

.. code-block:: text

   305.9 ^ u_vault4/u_formatter/rsp_flit[124]$_DFF_P_/CLK
   364.6 ^ u_column4.u_staging_sram1.u_macro/wdata_in[60]    data arrival
   290.7 ^ clksram_hang29/Y (BUFx8_ASAP7_75t_R)
   326.6 ^ u_column4.u_staging_sram1.u_macro/wclk
   366.9     data required time (10.0 uncertainty, -19.8 pessimism removal, 50.0 library hold)
    -2.3     slack (VIOLATED)

SRAM hang buffers. The tree hangs each SRAM clock pin from a tap through its own buffer, which stands at the tap's
driver, so that the long wire to the pin carries the pin's load (35 fF on the 128x64 SRAM); the 20 late pins that
the eighth round below moved had their hang buffers 29 to 100 um away (the round's log).

CLK_V skew. The top's latest CLK_V sinks are scan lockup latches on the columns' gated trees (column 0's
``clkbuf_2_*__f`` leaves at 558.6 to 558.8 ps, then 556.8 and 556.0 ps); the earliest register is vault 0's at
456.7 ps. This record first said that the sixth round had taken their subtrees to the fastest flavour. It had not:
their leaf buffers and chain cells are BUFx12f_ASAP7_75t_L in quadrant-route-10's database, since the sixth round
swaps only a buffer whose registers all lie beyond its early bound (runs/latest-sinks.rst).

Rounds 8 to 11 (quadrant-route-12)
==================================

Commit 6acb34c adds four rounds on quadrant-route-10's routed database (rounds 1 to 7 unchanged), run by hand in
order with 11 threads in a build of their own:

- Round 8: a pin more than 7 ps from its aim (40 ps; 44 ps for a staging SRAM's write clock, whose inputs the
  vaults launch, to give flat hold at FF some room) moves its hang buffer to another tap of its own buffer tree
  within 60 um where the tree's wire model brings it within 7 ps; otherwise a late pin has its hang buffer moved
  beside it, and an early one takes delay cells in front of the buffer, limited by the setup of the paths that
  a read clock launches.
- Round 9: the lockup latches within 8 ps of the top's latest CLK_V register move one buffer up their trees,
  behind the same clock gate, and every hang buffer takes the size nearest its aim (the sixth round's trim).
- Round 10: a pin still more than 7 ps too early takes delay cells.
- Round 11: each delay cell takes the size nearest its pin's aim that keeps its SRAM's inputs at 8 ps of hold at
  FF, or the one with the most hold.

Every round routed clean. The round logs read:

.. code-block:: text

   eco: 14 SRAM hang buffers on other taps, 20 beside their pins, 4 delay cells            (round 8)
   end hold: 73 delay cells, 0 endpoints still short, 0 of them held back by setup
   eco: the top's latest CLK_V register at 608.9 ps, 15 lockup latches one buffer earlier   (round 9)
   end hold: 149 delay cells, 0 endpoints still short, 0 of them held back by setup
   eco: 0 SRAM hang buffers on other taps, 0 beside their pins, 8 delay cells               (round 10)
   end hold: 25 delay cells, 0 endpoints still short, 0 of them held back by setup
   eco: clksram_hang35_delay038889 for u_column5.u_staging_sram1.u_macro/wclk: 37.1 ps ahead, hold 7.4 ps with BUFx12f_ASAP7_75t_SL; 4.5 ps ahead, hold -5.5 ps with BUFx2_ASAP7_75t_L   (round 11)
   end hold: 7 delay cells, 0 endpoints still short, 0 of them held back by setup

What the rounds showed, from the ninth round's reading of the eighth's pins on the extracted wires:

- The wire model does not hold for retaps over tens of microns: column 1's second staging SRAM's read clock,
  96.1 ps ahead, was moved to a tap predicted to bring it to 46.5 ps and came to -16.9 ps.
- The 20 late pins whose hang buffers moved beside them came 5.3 ps earlier in the median and up to 48.6 ps
  earlier, but five came later, by up to 21.1 ps (column 2's header write clock): the long wire then hangs on the
  tap's net, whose driver is smaller than the hang buffer.
- Those wires, and the tenth and eleventh rounds' delay cells, load the chains that also clock the columns' own
  registers, so the top's CLK_V mean came about 7 ps later at SS (510.4 to 517.2 ps). That brought R10 at TT
  within 15 ps for all eight vaults, and took vault 0 over 15 ps at SS.
- A delay cell in front of a hang buffer that stands beside its pin drives the long wire: the tenth round counted
  17 ps for each on an unrouted net, and on the extracted wires the write clocks of column 4's and column 5's
  second staging SRAMs came -11.4 and -7.0 ps ahead (aim 44 ps), with flat hold at -10.2 ps at SS and -11.5 ps
  at FF on their write inputs (the flow's extraction of the tenth round). The eleventh round's sizes took that
  back to -0.3 ps at FF.

Own reports before sign-off, on quadrant-route-12's final netlist and the flow's extraction (``6_final.spef``)
with vault-signoff-8's parasitics for the vaults (``make report-clock-quadrant report-flat-func-SS
report-flat-func-TT report-flat-func-FF report-flat-shift-FF`` with ``REPORT_QUADRANT_NETLIST`` and
``REPORT_QUADRANT_SPEF``):

.. code-block:: text

   report: FAIL clock/CLK_V/quadrant/SS/skew 114.0 ps (limit 100 ps)
   report: PASS clock/CLK_Q/quadrant/SS/skew 64.5 ps (limit 80 ps)
   report: figure sram_lead/SS 56 clock pins -16.9 to 64.1 ps ahead of their launching registers, 18 outside 30 to 50
   report: FAIL port_spread/SS/u_vault0 16.2 ps (limit 15 ps, 763 registers at -16.2 to -1.4 ps from the mean)
   ... TT: all eight vaults within 15 ps, the largest 13.8 ps (vault 7)
   report: FAIL port_spread/FF/u_vault0 17.4 ps (limit 15 ps, 763 registers at 6.0 to 17.4 ps from the mean)
   report: FAIL port_spread/FF/u_vault6 16.3 ps (limit 15 ps, 763 registers at 4.9 to 16.3 ps from the mean)
   report: FAIL port_spread/FF/u_vault7 21.5 ps (limit 15 ps, 763 registers at 10.1 to 21.5 ps from the mean)
   report: FAIL hold/func/FF/CLK_V -0.3 ps (limit 0 ps, worst at u_column5.u_staging_sram1.u_macro/wdata_in[61])
   report: PASS hold/func/SS/CLK_V 9.9 ps (limit 0 ps, worst at u_pool.u_freed_fifo.entry[3][2]$_DFF_P_/D)
   report: PASS hold/shift/FF/SCAN_CLK 5.1 ps (limit 0 ps, worst at u_column2.u_flush.request$_DFF_P_/SI)

A one-off query of the register latencies on the same inputs found the top's latest CLK_V sinks to be three
lockup latches on column 5's gated tree, 568.8 to 571.8 ps, which the ninth round had not moved, then two on
column 2's at 559.9 and 560.0 ps; the earliest register is vault 0's at 457.8 ps. quadrant-route-12's sign-off
was started and stopped for the twelfth round; it has no sign-off result.


Rounds 12 and 13 (quadrant-route-13)
====================================

Commit 4c32811, with the fix of the next commit for a cell that a round takes out, adds two rounds on
quadrant-route-12's database, run the same way. The twelfth moves the lockup latches within 16 ps of the top's
latest CLK_V sink, about the eight latest in the report, one buffer up their trees, and takes out a delay cell that
leaves its SRAM's inputs under 8 ps of hold at FF in the session's terms; the thirteenth repairs hold alone.

.. code-block:: text

   eco: scan4_lockup_1435 at 609.0 ps moves from clkbuf_3_2_0_u_column5.u_clock_gate.gated_clk to clknet_0_u_column5.u_clock_gate.gated_clk
   ... scan5_lockup_1439, scan5_lockup_1433, scan1_lockup_1452, scan1_lockup_1450, scan1_lockup_1399, scan6_lockup_1424
   eco: the top's latest CLK_V register at 609.0 ps, 7 lockup latches one buffer earlier
   eco: clksram_hang35_delay038889 taken out, the inputs of u_column5.u_staging_sram1.u_macro held 6.5 ps at FF
   end hold: 0 endpoints short of 5.0 ps, with 0 endpoints of input ports held to 8.7 ps
   eco: 0 violations

Own reports on quadrant-route-13's final netlist and the flow's extraction (``6_final.spef``), with vault-signoff-8's
parasitics for the vaults, before sign-off (``make report-clock-quadrant report-flat-func-SS report-flat-func-TT
report-flat-func-FF report-flat-shift-SS report-flat-shift-TT report-flat-shift-FF report-physical report-packer``
with ``REPORT_QUADRANT_NETLIST`` and ``REPORT_QUADRANT_SPEF``):

.. code-block:: text

   report: PASS clock/CLK_V/quadrant/SS/insertion 563.7 ps (limit 600 ps)
   report: FAIL clock/CLK_V/quadrant/SS/skew 105.9 ps (limit 100 ps)
   report: PASS clock/CLK_Q/quadrant/SS/insertion 329.8 ps (limit 350 ps)
   report: PASS clock/CLK_Q/quadrant/SS/skew 64.5 ps (limit 80 ps)
   report: figure sram_lead/SS 56 clock pins -16.9 to 64.1 ps ahead of their launching registers, 19 outside 30 to 50
   report: FAIL port_spread/SS/u_vault0 17.9 ps (limit 15 ps, 763 registers at -17.9 to -3.1 ps from the mean)
   ... SS: the other seven vaults within 15 ps, vault 7 at 15.0 ps; TT: all eight within 15 ps, the largest 12.6 ps
   report: FAIL port_spread/FF/u_vault0 16.5 ps (limit 15 ps, 763 registers at 5.1 to 16.5 ps from the mean)
   report: FAIL port_spread/FF/u_vault6 15.4 ps (limit 15 ps, 763 registers at 4.1 to 15.4 ps from the mean)
   report: FAIL port_spread/FF/u_vault7 20.6 ps (limit 15 ps, 763 registers at 9.2 to 20.6 ps from the mean)
   report: PASS hold/func/SS/CLK_V 10.2 ps (limit 0 ps, worst at u_pool.u_freed_fifo.entry[3][2]$_DFF_P_/D)
   report: PASS hold/func/TT/CLK_V 9.3 ps (limit 0 ps, worst at u_column4.pool_offer$_SDFF_PN0_/SI)
   report: PASS hold/func/FF/CLK_V 0.4 ps (limit 0 ps, worst at u_column6.u_staging_sram1.u_macro/wdata_in[58])
   report: PASS hold/shift/FF/SCAN_CLK 5.1 ps (limit 0 ps, worst at u_column2.u_flush.request$_DFF_P_/SI)
   report: PASS hold_share/quadrant 8.15% (limit 10% of cell area)
   report: PASS slvt_share/quadrant 5.1% (limit 35% of cells)
   report: PASS packer/SS/packer_select 5.3 ps (limit 0 ps, worst at u_packer/link_rsp_flit1[43]$_DFF_P_/D)

The same one-off latency query found the moved latches of column 5 one buffer up at 561.8 to 563.7 ps, only
about 8 ps earlier, and column 5's own registers now at up to 562.1 ps. The reading here is that the latches load
the root net of column 5's gated tree, and the eighth to eleventh rounds' wires and cells the chain in front of
it; the loads of those nets were not measured one by one. The top's mean
CLK_V arrival came 8.5 ps later at SS than on quadrant-route-10 (518.9 against 510.4 ps), which takes vault 0's port
registers 17.9 ps ahead of it at SS, and the vault's earliest register stays 457.8 ps.

Against quadrant-route-10, quadrant-route-13 meets flat hold in every mode and corner (FF from -2.3 to +0.4 ps),
brings the SRAM clock pins outside 30 to 50 ps from 32 to 19 and R10 at TT within 15 ps for all eight vaults (R10
misses from six vault-corners to four: vault 0 at SS, vaults 0, 6 and 7 at FF), and takes CLK_V's skew from 102.2
to 105.9 ps. The flat hold at FF rests on 0.4 ps at column 6's second staging SRAM. The same reports on
sign-off's final netlist and parasitics (``make report-clock-quadrant report-flat report-packer``) read every
figure above unchanged, and the gate-level simulations on that netlist with vault-signoff-8's (``make
gatesim-scan-quadrant gatesim-reset-quadrant``) passed: 8 chains of 8,249 to 8,318 cycles, and no unknown control
output in 799 CLK_V cycles after reset.

quadrant-signoff-13, not kept
=============================

``signoff run signoff/quadrant.toml --record -j 8`` on quadrant-route-13 with vault-route-6's views:

.. code-block:: text

   FAIL  clocks       11 of 13 items passed, 4361 s
           fail slew/func/TT: 78.355 ps (at most 60), scan5_lockup_end/CLK; 10 of 11739 pins over
           fail slew/shift/TT: 78.355 ps (at most 60), scan5_lockup_end/CLK; 10 of 11739 pins over
   PASS  routing      5 of 5 items passed, 4702 s
   figures: ... cell_area_um2=9648.2 wire_length_um=1.2959e+06 power_mw=254.06 period_ns=1.25 setup_slack_ns=0.00527 hold_slack_ns=0.005058 ...
   SIGNOFF FAIL quadrant (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, faults, record

Every other check passed: func setup +5.3 / +191.9 / +244.5 ps and hold +6.8 / +5.2 / +5.1 ps at SS / TT / FF,
shift setup +97.2 ps at SS, static IR drop VSS 2.17% and VDD 1.86%, both at column 7's header SRAM. The clock pin
at 78.4 ps belongs to ``scan5_lockup_end``, a lockup latch that the ninth round moved one buffer up column 4's
gated tree; sign-off names only the worst of the ten pins over 60 ps. The latch moves of the ninth and twelfth
rounds hang each latch on its tree's upper net, whose wire to the latch is long, and neither round checked the
clock slew, which the flow bounds only in its first two rounds (52 ps at SS). ``runs/signoff.csv`` as written by
this run was not committed.

quadrant-route-10 stays the release, signed off by quadrant-signoff-12, and the committed flow goes back to its
seven rounds; rounds 8 to 13 stay in the history (6acb34c, 4c32811, da772e4). What this attempt leaves for the
next one:

- SRAM clock pins need a way to come earlier that does not load the chains that clock the columns' registers,
  such as a tap buffer of their own at the head of each chain; a hang buffer beside its pin helped most late pins
  by a few picoseconds and hurt five.
- The tree's wire model is not fit for retaps over tens of microns (a prediction off by 63 ps).
- A delay cell or a move on a clock net needs its own routed round before the hold repair relies on it, and a
  move of a clock sink needs the slew bound, as the clock sinks of the first two rounds have.
- Flat hold at the staging SRAMs' write data was met here by the write clocks' lead (44 ps aimed), not by delay
  cells at the SRAM edge.
