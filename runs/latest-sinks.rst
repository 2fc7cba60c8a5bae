===================================================================================
CLK_V skew met by the top's latest sinks in the fastest flavour (quadrant-route-14)
===================================================================================

quadrant-route-10 passed sign-off (quadrant-signoff-12) with CLK_V's skew over the quadrant at 102.2 ps against
100 (own clock report on sign-off's parasitics), from vault 0's earliest register at 456.7 ps to the top's latest
sink at 558.8 ps. This record gives what the layout showed, the trials of an eighth routed round, the round that
was kept, and what it reached.

What quadrant-route-10 showed
=============================

One-off sta and openroad queries on quadrant-route-10's final netlists with sign-off's parasitics, loaded as the
project's reports load them (``load_timing`` and ``register_latencies`` of ``scripts/report/timing.tcl``), and on
its routed database; the queries are not kept.

The top's latest CLK_V sinks are scan lockup latches (DLLx1). A lockup latch is timed on its clock's falling
edge, which reaches it some picoseconds after the rising edge that times the registers on the same leaf, so the
latches head the list: the 36 latest sinks of the top are all latches, from 558.8 down to 539.0 ps, and the first
registers follow at 538.6 ps (``u_pool.pool_data``). The seven latest:

.. code-block:: text

   558.8 scan0_lockup_1441   leaf clkbuf_2_2__f_u_column0.u_clock_gate.gated_clk  BUFx12f_ASAP7_75t_L
   558.6 scan0_lockup_end    leaf clkbuf_2_1__f_u_column0.u_clock_gate.gated_clk  BUFx12f_ASAP7_75t_L
   558.6 scan0_lockup_1481   leaf clkbuf_2_3__f_u_column0.u_clock_gate.gated_clk  BUFx12f_ASAP7_75t_L
   556.8 scan6_lockup_1424   chain cell clkdelay_CLK_V_44_trim_022132              BUFx12f_ASAP7_75t_L
   556.0 scan3_lockup_1424   chain cell clkdelay_CLK_V_22_trim_022092              BUFx12f_ASAP7_75t_L
   553.8 scan6_lockup_end    leaf clkbuf_3_0_0_u_column5.u_clock_gate.gated_clk  BUFx12f_ASAP7_75t_L
   553.2 scan0_lockup_1426   leaf clkbuf_2_0__f_u_column1.u_clock_gate.gated_clk  BUFx12f_ASAP7_75t_L

Their leaves are of the slow flavour: the sixth round's late-subtree swap takes a buffer only when all of its
registers lie beyond the early bound, and these leaves also clock registers a few picoseconds earlier. The record
of quadrant-route-12 and -13 (runs/sram-taps.rst) had said that the sixth round had swapped them; it is corrected.

Review case R10 bounds any move of the top's own registers: every vault's port registers must lie within 15 ps of
the top's mean CLK_V arrival, and on quadrant-route-10 they reached 13.4 ps at SS (vault 6) and 14.6 ps at FF
(vault 1) on the passing side. A move that brings the top's mean earlier takes every vault that much later from it.

Trials of an eighth round
=========================

Each trial ran the eighth round by hand on quadrant-route-10's routed database (the seventh round's
``5_3_eco.odb``) with 11 threads, except the last, with 4; figures are in the ECO session's own terms, which read
the top's latest sink at 596.0 ps and its mean at 552.7 ps at SS.

- Leaves of the seven sinks within 6 ps of the latest, to the fastest flavour: the latest sink came to 592.3 ps.
- Up to four passes, each taking the lowest slow buffer between each late sink and its clock gate: 579.4 ps with
  51 buffers. With two passes, 588.4 ps with 26 buffers, and the top's mean came to 551.0 ps at SS and from 324.8
  to 324.2 ps at FF, which would take vault 6 over 15 ps at SS and vault 1 at FF. These trials were stopped before
  routing.
- The seven latest latches moved one buffer up their trees, to the net that drives their leaf, each within 25 um
  of its new driver (the round's log: 18.4, 21.1, 17.5, 4.8, 1.1, 19.1 and 9.9 um), with the top's mean unchanged:
  detailed routing ended with 132 violations, shorts around the moved latches' clock nets and in the packer, where
  one of the round's five hold cells stood, and a ninth round that routed the marked nets again ended with 290.
- The same moves with delay cells for hold at the 40 endpoints behind the vaults' outputs that the session read
  under 13 ps (5 ps of margin and 8 ps for the gap between flat timing and the vault's view at FF): 446 violations,
  most on the vaults' response FLIT nets into the staging SRAMs, whose cells stood at the SRAM pins, and 661 after
  a ninth round.
  With the cells at the vaults' output pins instead (4 threads): 228. None of these trials was kept.

The eighth round
================

``flow/quadrant/eco.tcl`` and ``flow/lib/eco.tcl`` add an eighth round that changes masters alone: it keeps every
wire, adds no cell and routes nothing again. In each pass, every sink within 6 ps of the session's latest has the
lowest buffer between it and its clock gate that is not yet of the fastest flavour take that flavour; a buffer
whose subtree reaches a clock gate or a vault ends the search. A group of swaps stands only while setup stays above
its floor, hold above the lower of 5 ps and its slack before the round, and the top's mean within 0.8 ps of where
it was at SS and 0.3 ps at FF; a group that breaks one is halved. The round's log:

.. code-block:: text

   eco: CLK_V pass 1, 7 sinks within 6.0 ps of the latest at 596.0 ps, 7 of 7 buffers to the fastest flavour; latest now scan0_lockup_1441/CLK at 592.3 ps
   eco: CLK_V pass 2, 26 sinks within 6.0 ps of the latest at 592.3 ps, 7 of 19 buffers to the fastest flavour; latest now scan6_lockup_1424/CLK at 590.5 ps
   eco: CLK_V pass 3, 27 sinks within 6.0 ps of the latest at 590.5 ps, 0 of 18 buffers to the fastest flavour; latest now scan6_lockup_1424/CLK at 590.5 ps
   eco: CLK_V latest sink 590.5 ps, 596.0 ps before; 14 buffers swapped; setup 6.2 ps, hold 3.4 ps (floors 6.2 and 3.4); the top's mean 551.9 ps at SS and 324.5 ps at FF, 552.7 and 324.8 ps before
   eco: round 8 changes masters alone: no repair and no routing

quadrant-route-14 is quadrant-route-10's database with this round, its final stage, GDS and views
(``make quadrant-views quadrant-route-image FREEZE_BLOCKS=1 FLOW_THREADS=11``). The round was first run with a
``return`` at the script's top level, which stopped the session with an error after the database was written; the
committed script ends the round without it. A second run of the committed round from the seventh round's
database, in a build of its own with 6 threads, wrote a database byte for byte the same as the first (SHA-256
c8a77f1efba12b6c... for both).

Own reports before sign-off
===========================

On quadrant-route-14's final netlist and the flow's extraction (``6_final.spef``), with vault-signoff-8's
parasitics for the vaults (``make -k report-clock-quadrant report-flat-func-{SS,TT,FF} report-flat-shift-{SS,TT,FF}``
with ``REPORT_QUADRANT_NETLIST`` and ``REPORT_QUADRANT_SPEF``):

.. code-block:: text

   report: figure clock/CLK_V/quadrant/SS 53250 registers, latency 456.7 to 553.5 ps, mean 503.7 ps
   report: PASS clock/CLK_V/quadrant/SS/skew 96.9 ps (limit 100 ps)
   report: PASS clock/CLK_Q/quadrant/SS/skew 61.5 ps (limit 80 ps)
   report: figure sram_lead/SS 56 clock pins -11.1 to 92.8 ps ahead of their launching registers, 32 outside 30 to 50
   report: PASS port_spread/SS/u_vault6 14.2 ps (limit 15 ps, 763 registers at -0.6 to 14.2 ps from the mean)
   report: FAIL port_spread/TT/u_vault6 16.9 ps (limit 15 ps, 763 registers at 4.1 to 16.9 ps from the mean)
   report: FAIL port_spread/TT/u_vault7 18.5 ps (limit 15 ps, 763 registers at 5.7 to 18.5 ps from the mean)
   report: PASS port_spread/FF/u_vault1 14.8 ps (limit 15 ps, 763 registers at 3.4 to 14.8 ps from the mean)
   report: FAIL port_spread/FF/u_vault7 25.0 ps (limit 15 ps, 763 registers at 13.6 to 25.0 ps from the mean)
   report: FAIL hold/func/FF/CLK_V -2.3 ps (limit 0 ps, worst at u_column4.u_staging_sram1.u_macro/wdata_in[60])
   report: PASS hold/shift/FF/SCAN_CLK 3.4 ps (limit 0 ps, worst at u_pool.u_sram3.u_macro/raddr_in[3])

CLK_V's skew is met; R10 keeps its pattern (all eight vaults at SS, six at TT, four at FF) with each vault 0.3 to
0.5 ps later from the mean than on quadrant-route-10, and the SRAM clock lead and flat hold at FF are as they were.

Sign-off (quadrant-signoff-14)
==============================

``signoff run signoff/quadrant.toml --record -j 8`` on quadrant-route-14, with vault-signoff-8's outputs as the
vault's level:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 2259 s
   PASS  clocks       13 of 13 items passed, 3978 s
   PASS  ir           2 of 2 items passed, 4114 s
   PASS  routing      5 of 5 items passed, 4412 s
   figures: ... power_mw=253.97 period_ns=1.25 setup_slack_ns=0.006208 hold_slack_ns=0.003447 ...
   SIGNOFF PASS quadrant: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Its timing reports read func setup +6.2 ps at SS and hold +5.0, +5.2 and +3.4 ps at SS, TT and FF, shift setup
+95.6 ps at SS and the same holds, and its drop analysis VSS 2.17% and VDD 1.85%, all as on quadrant-signoff-12.
The project's own reports on sign-off's parasitics (``make report-physical report-clock report-flat
report-packer``) read every figure above as the flow's extraction did, and the packer select at +6.2 ps with 0 of
368 endpoints failing; the scan shift and four-state reset simulations on sign-off's final netlist pass (8 chains
of 8,249 to 8,318 cycles; no unknown control output in 799 CLK_V cycles). The hold-buffer share is 8.01% and the
SLVT share 5.2% (3,483 of 67,631 cells).

Left open: review case R10 at TT and FF, the SRAM clock lead and flat hold at FF, each in ``signoff/pending``.
