======================================================================================
Port budgets as flat timing counts them, and clock pins on the repaired vault's layout
======================================================================================

quadrant-route-18, the quadrant laid out on the repaired vault (runs/vault-repair.rst), read SIGNOFF PASS but missed
three targets that quadrant-route-17 had met and two listed figures that it had read better (own clock and flat
reports, sign-off's parasitics): CLK_V skew over the quadrant 115.2 ps against 100, CLK_Q insertion 361.8 ps against
350, flat CLK_R hold -6.2 / -9.0 / -7.4 ps at SS / TT / FF into the CLK_R reset synchronizer's first stage from
``rst_r_n``, review case R10 met by 1, 4 and 2 vaults of 8, and 16 of 56 SRAM clock pins outside 30 to 50 ps. Two
changes to the flow followed, and the quadrant was laid out again from the routed database of quadrant-route-18
(``5_2_route.odb``, which no change reaches).

Port budgets as flat timing counts them (f9dece2)
=================================================

A port's input delay counts from the register clock pin nearest its clock's mean arrival. The routed rounds hold
the vaults as views, so their mean is over the top's own registers, as sign-off's is; flat timing's mean is over every
register, the vaults' too. The hold repair gave the difference, as a table measured on quadrant-route-6, to the ring
inputs only, so ``rst_r_n`` kept the top's terms. Each routed round now takes, for each clock, the lead of its
budget pin on the lower of the two means at SS and at FF, and holds the endpoints of that clock's input ports to the
margin plus that lead. The vaults' registers enter the flat mean through a new view figure,
``vault_SS_clocks.tcl`` and ``vault_FF_clocks.tcl`` (``flow/lib/clock_registers.tcl``, part of ``make vault-views``):
6,544 CLK_V registers at a mean of 267.5 ps (SS) and 160.2 ps (FF) from the vault's pin, and 279 CLK_R registers
at 183.5 and 111.4 ps. Input ports are grouped by the clock in the tag of their paths' start. The first round
of the new layout read:

.. code-block:: text

   eco: CLK_R budgets count from u_ring_node.u_error_counter.busy_seen$_SDFF_PN0_/CLK at SS: +5.5 ps from the mean
        over the level's registers, +79.2 ps from the mean over every register
   eco: CLK_R budgets count from ... at FF: -1.5 ps from the mean over the level's registers, +22.9 ps from the mean
        over every register
   eco: CLK_V budgets count from u_pool.pool_data[100]$_DFF_P_/CLK at SS: -2.6 ps ..., +7.4 ps ...
   eco: 1161 input ports on CLK_V held to 12.4 ps
   eco: 268 input ports on CLK_Q held to 5.0 ps
   eco: 19 input ports on CLK_R held to 84.2 ps

On quadrant-route-18's final database the same computation gave the top's CLK_V mean 2.5 ps after the flat mean at
SS and 6.4 ps before it at FF, where the own flat report read 3.1 and 6.4 ps.

Rounds 20 to 22 (f0a9b32, 9ade8f2)
==================================

Rounds 6 to 19 closed the same figures on the layouts before the vault's repair from tables measured on those
databases; they stay in ``flow/quadrant/eco.tcl`` and run at dff1d10. Rounds 20 to 22 take the same steps with
tables measured on quadrant-route-18: the port registers of each vault from the top's mean at SS and FF
(``port_spread``), each vault's earliest register 41.0 ps ahead of its earliest port register, the top's latest
CLK_V register 58.9 ps after its mean, each clock's latest register (CLK_Q 361.8 ps, CLK_V 578.5 ps) and the 56 SRAM
leads. Round 20 first reads each table's difference from its own terms, then takes CLK_Q's late subtrees through
their clock gates and CLK_V's latest sinks to the fastest flavour, aims each vault pin's hang buffer at SS and FF
within a skew bound of 99 ps (a series buffer goes ahead of a hang buffer whose slowest choice still leaves the vault
too early), and retaps and resizes the SRAM hang buffers outside 30 to 50 ps; it routes and repairs nothing. Round 21
trims SRAM flavours and repairs hold, round 22 repairs hold.

Trials on quadrant-route-18's database (quadrant-clock-1 to -3, not kept)
-------------------------------------------------------------------------

Each trial ran round 20 on a copy of quadrant-route-18's routed database with 4 threads.

- quadrant-clock-1, with CLK_V's late subtrees swapped down to an early bound of 525 ps in the report's terms:
  72 CLK_V buffers took the fastest flavour, the top's latest register came 21 ps earlier and its mean 13 ps
  earlier, and vaults 2, 5 and 7 could then not come early enough for R10 at SS within the skew bound (predicted
  +25.5, +23.8 and +22.5 ps). CLK_Q's swaps, given up in groups of eight as in the fourth round, took 12 of 94
  candidates. Stopped after the SRAM step.
- quadrant-clock-2, with CLK_V's subtrees only where all their registers lie beyond 565 ps and the swaps kept one
  buffer at a time: CLK_Q's latest register 377.1 ps in the session's terms (about 345 in the report's), CLK_V's
  latest sinks 612.9 to 604.1 ps with the top's mean 0.8 ps earlier, every vault predicted within 15 ps at SS, but
  vault 0 at -14.5 ps with a skew of 106.4 ps, since no hang buffer within the clock slew bound was slower.
  Stopped there.
- quadrant-clock-3, with a series buffer ahead of vault 0's hang buffer and one more step that took the top's
  early CLK_V subtrees to the slowest flavour (the top's mean 1.4 ps later), through round 21, the final stage and
  the own reports on the flow's final netlist and extraction:

.. code-block:: text

   report: PASS clock/CLK_V/quadrant/SS/skew 95.6 ps (limit 100 ps)
   report: PASS clock/CLK_Q/quadrant/SS/insertion 341.3 ps (limit 350 ps)
   report: figure sram_lead/SS 56 clock pins 10.8 to 87.2 ps ahead of their launching registers, 9 outside 30 to 50
   report: FAIL setup/func/SS/CLK_V -18.4 ps (limit 0 ps, worst at u_vault6/u_scheduler.bank_timer_q[1][3]$_DFF_P_/D)
   report: PASS hold/func/SS/CLK_R 10.5 ps        hold/func/TT/CLK_R 7.3 ps        hold/func/FF/CLK_R 6.3 ps
   port_spread: 8 of 8 vaults within 15 ps at SS, 7 at TT, 4 at FF

  The flat setup miss runs from the CLK_V reset synchronizer's second stage through the reset tree into vault 6. The
  early-subtree step had taken four cells of that register's delay line (``clkbuf_leaf_45_clk_v_regs`` and three
  ``clkdelay_CLK_V_33_*``) to the slowest flavour, about 26 ps, and the session, which holds the vault as its view,
  read the path at +28.2 ps. The step was dropped (9ade8f2).

The trial's figures come from the flow's own extraction: on quadrant-route-18's final netlist and the flow's
``6_final.spef`` the own clock report repeated every figure that it read on sign-off's parasitics
(quadrant-signoff-18) to the tenth of a picosecond.

quadrant-route-19
=================

``make build/quadrant/5_3_eco.odb FREEZE_BLOCKS=1 FLOW_THREADS=11`` at f9dece2 ran rounds 1 to 5 again from
quadrant-route-18's routed database; rounds 2 to 5 read ``flow/quadrant/eco.tcl`` while round 20's code was being
added to it, which they do not reach. Rounds 20 to 22 ran at 9ade8f2 with 11 threads, the same commands as the
flow's, and ``make quadrant-views quadrant-route-image FREEZE_BLOCKS=1 FLOW_THREADS=11`` wrote the final database,
views and picture. A rerun of the whole chain from a clean checkout was not made.

.. code-block:: text

   flow: 5_3_eco took 2857.34 s       end hold: 3284 delay cells ...   eco: 952 violations      (round 1)
   flow: 5_3_eco_2 took 1802.88 s     end hold: 47 delay cells ...     eco: 501 violations      (round 2)
   flow: 5_3_eco_3 took 1116.03 s     end hold: 8 delay cells ...      eco: 0 violations        (round 3)
   flow: 5_3_eco_4 took 1297.96 s     end hold: 65 delay cells ...     eco: 0 violations        (round 4)
   flow: 5_3_eco_5 took 1070.64 s     end hold: 5 delay cells ...      eco: 0 violations        (round 5)
   flow: 5_3_eco_20 took 1580.99 s    routes 53 nets and 101 beside    eco: 0 violations        (round 20)
   flow: 5_3_eco_21 took 1201.23 s    end hold: 103 delay cells ...    eco: 0 violations        (round 21)
   flow: 5_3_eco_22 took 1053.49 s    end hold: 15 delay cells ...     eco: 0 violations        (round 22)
   setup_wns_CLK_V_ps 60.9  setup_wns_CLK_Q_ps 10.5  hold_wns_CLK_V_ps 5.0  hold_wns_CLK_Q_ps 5.0
   hold_wns_CLK_R_ps 7.4   (final, flow's extraction)

Round 1 took 856 more delay cells than on quadrant-route-18, most of them at the CLK_R inputs' endpoints, now held
to 84 ps, and round 4, which on quadrant-route-18 gave the ring inputs their offset, then took 65 cells where it
had taken 612. Round 20 read the tables' differences from its own terms (the SRAM leads -1.6 to +14.1 ps, the flat
port offsets 1.6 ps plus 0.139 ps per ps of pin slew at SS with residuals within 0.2 ps), took CLK_Q's latest
register from 393.8 to 377.3 ps in its own terms (16 buffers and gates; 4 registers stayed beyond the bound, held by
setup), CLK_V's latest sinks from 613.0 to 604.2 ps (12 buffers), put a BUFx4_ASAP7_75t_R ahead of vault 0's hang
buffer, gave the other hang buffers BUFx6f or BUFx8 (predicted skew 91.8 to 97.5 ps, every vault within 15 ps at SS,
vaults 1, 3 and 4 at FF) and moved 10 SRAM hang buffers to other taps (7 predicted outside 30 to 50 ps).

The own reports on its final netlist and the flow's extraction (``make -k report-clock-quadrant report-flat
report-packer`` with ``REPORT_QUADRANT_NETLIST`` and ``REPORT_QUADRANT_SPEF`` set to ``build/quadrant/6_final.v``
and ``6_final.spef``, and vault-signoff-11's vault):

.. code-block:: text

   report: FAIL clock/CLK_V/quadrant/SS/skew 102.1 ps (limit 100 ps)
   report: PASS clock/CLK_Q/quadrant/SS/insertion 341.5 ps (limit 350 ps)
   report: PASS clock/CLK_Q/quadrant/SS/skew 57.3 ps (limit 80 ps)
   report: figure sram_lead/SS 56 clock pins 10.8 to 87.7 ps ahead of their launching registers, 11 outside 30 to 50
   report: PASS setup/func/SS/CLK_V 8.2 ps (limit 0 ps, worst at u_vault0/_30108_/ENA)
   report: PASS hold/func/SS/CLK_R 11.3 ps        hold/func/TT/CLK_R 8.0 ps        hold/func/FF/CLK_R 7.1 ps
   port_spread: 8 of 8 vaults within 15 ps at SS, 7 at TT (vault 7 at 18.3 ps), 3 at FF (vault 0 at 15.0 ps)

CLK_V's skew ran from vault 1's earliest register (473.0 ps) to the chain-end lockup latch of scan chain 2 at
575.1 ps. The five latest sinks, lockup latches of chains 1 and 2, hang behind the delay line ``clkdelay_CLK_V_10``,
to which round 20 had joined both of column 3's staging SRAM hang buffers as BUFx24, and their edge came later with
that load, which round 20 did not weigh: its own reading of the latest sinks was taken before the SRAM step. On
quadrant-route-18's database the trial had kept those two hang buffers on their tap as BUFx12f. Round 23 was written
for that (2866561).

quadrant-route-20
=================

Round 23 ran at 2866561 on a copy of quadrant-route-19's round-22 database with 4 threads (the same command as the
flow's), then the final stage, the stream and the views; its database and views were then put in ``build/quadrant``
in place of quadrant-route-19's. It changes masters alone, so the wires and the extraction of quadrant-route-19
stand:

.. code-block:: text

   eco: the top's latest CLK_V register 51.7 ps after its mean here, 55.6 ps in flat timing
   eco: CLK_V clock gates of the sinks within 6.0 ps of the latest: 0 of 1 to the fastest flavour (u_column3.u_clock_gate.u_icg)
   eco: CLK_V pass 1, 5 sinks within 6.0 ps of the latest at 609.5 ps, 1 of 1 buffers to the fastest flavour;
        latest now scan2_lockup_end/CLK at 603.8 ps
   eco: CLK_V latest sink 603.8 ps, 609.5 ps before; 2 buffers swapped; setup 10.5 ps, hold 5.0 ps (floors 10.5 and
        5.0); the top's mean 557.4 ps at SS and 325.9 ps at FF, 557.8 and 326.0 ps before
   eco: the top's latest CLK_V register 50.3 ps after its mean in flat terms; vault port registers no earlier than -7.7 ps at SS
   setup_wns_CLK_V_ps 60.9  setup_wns_CLK_Q_ps 10.5  hold_wns_CLK_V_ps 5.0  hold_wns_CLK_Q_ps 5.0  hold_wns_CLK_R_ps 7.4

The clock gate's swap broke a bound and was undone; the two swapped buffers are ``clkdelay_CLK_V_10_020910`` and
``clkdelay_CLK_V_10_120911``. The vault-pin step found no flavour that brought a vault's port registers nearer
within the skew bound and the hold floor, so no vault pin changed. The own reports on the final netlist and the
flow's extraction:

.. code-block:: text

   report: PASS clock/CLK_V/quadrant/SS/skew 96.4 ps (limit 100 ps)
   report: PASS clock/CLK_V/quadrant/SS/insertion 569.4 ps (limit 600 ps)
   report: PASS clock/CLK_Q/quadrant/SS/insertion 341.5 ps (limit 350 ps)
   report: PASS clock/CLK_Q/quadrant/SS/skew 57.3 ps (limit 80 ps)
   report: figure sram_lead/SS 56 clock pins 10.8 to 87.7 ps ahead of their launching registers, 11 outside 30 to 50
   report: PASS setup/func/SS/CLK_V 8.2 ps        setup/func/SS/CLK_Q 10.5 ps
   report: PASS hold/func/SS/CLK_R 11.3 ps        hold/func/TT/CLK_R 8.0 ps        hold/func/FF/CLK_R 7.1 ps
   report: PASS hold/func/FF/CLK_V 3.4 ps (limit 0 ps, worst at u_vault7/u_read_buffer.data_q[5][76]$_DFF_P_/SI)
   report: FAIL port_spread/TT/u_vault7 18.6 ps (limit 15 ps, 763 registers at 6.8 to 18.6 ps from the mean)
   report: FAIL port_spread/FF/u_vault0 15.2 ps (limit 15 ps, 763 registers at 4.8 to 15.2 ps from the mean)

.. list-table::
   :header-rows: 1

   * - figure (own reports)
     - quadrant-route-17 (vault before the repair)
     - quadrant-route-18
     - quadrant-route-19
     - quadrant-route-20
   * - CLK_V skew over the quadrant, SS
     - 97.8 ps
     - 115.2 ps
     - 102.1 ps
     - 96.4 ps
   * - CLK_Q insertion, skew, SS
     - 337.6 ps, 72.0 ps
     - 361.8 ps, 77.9 ps
     - 341.5 ps, 57.3 ps
     - 341.5 ps, 57.3 ps
   * - flat CLK_R hold, SS / TT / FF
     - +28.5 / +18.0 / +9.4 ps
     - -6.2 / -9.0 / -7.4 ps
     - +11.3 / +8.0 / +7.1 ps
     - +11.3 / +8.0 / +7.1 ps
   * - R10 vaults within 15 ps, SS / TT / FF
     - 8 / 7 / 4
     - 1 / 4 / 2
     - 8 / 7 / 3
     - 8 / 7 / 3
   * - SRAM pins outside 30 to 50 ps
     - 12 of 56
     - 16 of 56
     - 11 of 56
     - 11 of 56

R10 at FF stays one vault short of quadrant-route-17: vault 0's port registers reach 15.2 ps after the top's mean
there, vaults 2 and 5 15.8 and 15.7 ps, vaults 6 and 7 19.4 and 25.9 ps. Vault 0 stands behind the series buffer
that brought its earliest register within the skew bound, and the vaults' earliest registers lie 3.6 to 8.7 ps after
the earliest that the 100 ps limit allows against the top's latest register (473.0 to 478.1 ps against 469.4 ps),
so a vault pin that comes earlier for FF takes most of that margin at SS. The far vaults' clock path is
mostly wire, which does not speed up at FF as cells do (quadrant-route-17, runs/vault-lines.rst).

vault-signoff-11
================

The vault did not change. ``signoff run signoff/vault.toml --record -j 4 --out build/signoff/vault11`` at f0a9b32
read SIGNOFF PASS with 27 checks on vault-route-7, with every figure of vault-signoff-10 (setup +8.2 ps at SS, hold
+3.4 ps at FF, mutants 29 of 30 and 17 of 20, IR 0.24% at 6.65 mW). The own reports on it: CLK_V insertion 282.5 ps
and skew 59.3 ps, hold-buffer share 7.02%, SLVT share 0.4%, utilization 57.9% at floorplan. On its final netlist
``make gatesim-scan-vault gatesim-reset-vault`` passed: 4 chains of 1,703 to 1,705 cycles shift their pattern with
the traced length and polarity, and no control output is unknown in 4,000 CLK_V cycles after reset.

quadrant-signoff-20 and the own scripts
=======================================

``signoff run signoff/quadrant.toml -D flow_build=/var/cache/menton/b20 --record -j 13 --out
build/signoff/quadrant`` at 2866561, on quadrant-route-20 in the copy where round 23 ran (about two hours), passed:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 3039 s
   PASS  ir           2 of 2 items passed, 5109 s
   figures: synth_cells=38782 cell_area_um2=9599.7 power_mw=253.34 setup_slack_ns=0.010481 hold_slack_ns=0.004963
   SIGNOFF PASS quadrant: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Setup +10.5 ps at SS (distributor to the packer's error source), hold +6.2 / +5.0 / +5.0 ps at SS / TT / FF, shift
output setup +107.6 ps, IR 2.16% (VSS) and 1.85% (VDD) at 253.3 mW, mutants 27 of 30 and 19 of 20, coverage 99.3%
and 98.9%, crossings 15 of 15 (333). The own clock and functional flat reports on its netlist and parasitics
(``make -k report-clock-quadrant report-flat-func-SS report-flat-func-TT report-flat-func-FF
REPORT_QUADRANT_OUT=build/signoff/quadrant REPORT_VAULT_OUT=build/signoff/vault11``) read every figure given above
for quadrant-route-20 from the flow's extraction, to the tenth of a picosecond. On its final netlist with
vault-signoff-11's, ``make gatesim-scan-quadrant gatesim-reset-quadrant`` passed: 8 chains of 8,249 to 8,318
cycles shift their pattern with the traced length and polarity, and no control output is unknown in 799 CLK_V
cycles after reset.

Not run: ``make model`` (the RTL did not change), CI from a clean clone, and a rerun of the quadrant's chain from
a clean checkout to check that rounds 1 to 23 repeat. The own reports' shift and packer figures for
quadrant-route-20 come from the flow's extraction.
