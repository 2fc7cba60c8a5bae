===========================================================
The rebuilt vault, and the quadrant's third routed run
===========================================================

The build cache of the earlier runs was gone at the start of this work, so both levels were built again from
the committed flow. Each run below names the commit whose flow it ran.

vault-route-4 and vault-signoff-5
=================================

vault-route-4 is ``make vault-views`` from a clean build on 11 threads (flow of f4c252a: the vault's stages are
those of vault-route-3; the changed synthesis, stitching and final-report scripts leave its netlist, chains and
database as they were, which the stamps confirmed by skipping placement, tree and global routing on the second
start). Synthesis 33 s, floorplan 9 s, global placement 71 s, placement 22 s, tree 98 s, global routing 59 s,
detailed routing 588 s (0 violations), then fill, extraction, GDS and the three timing views, one corner a
session. The final stage, which now reads the extracted SPEF back at both corners, reported:

.. code-block:: text

   setup_wns_CLK_V_ps 16.6
   setup_wns_CLK_R_ps 4886.6
   hold_wns_CLK_V_ps 4.6
   hold_wns_CLK_R_ps 10.1

vault-signoff-5 (``signoff run signoff/vault.toml -j 3``) read the same figures as vault-signoff-4:

.. code-block:: text

   SIGNOFF PASS vault: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   figures: ... setup_slack_ns=0.016643 hold_slack_ns=0.004588 timed_endpoints=26806 ... power_mw=6.2819

quadrant-logic-1: crossings, equiv and rtl on the placed quadrant
=================================================================

Three changes for the quadrant's logic checks (commit f4c252a), judged on the placed database of
quadrant-route-3 with ``signoff run --only crossings,equiv,rtl`` (``files.odb`` pointed at ``3_place.odb``):

- Synthesis marks each register's own wire before flattening (``register_wire_names`` in the quadrant's setup),
  so that the flops carry the RTL's register names: a synchronizer's second stage had taken the name of the
  pointer decoded from it (``header_read_pointer[5]``), and column registers the names of the column's wires.
  The netlist is otherwise the same (11,676 flops); the vault's netlist is byte for byte unchanged.
- The top's stitching puts each synchronizer's first stage right ahead of its own second stage, found by
  connectivity: 234 paired, none unpaired, 47 lockup latches.
- The vaults' ``scan_in`` pins are held at 0 in the comparisons, beside ``scan_en``.

.. code-block:: text

   FAIL  crossings    15 of 19 items passed    (the 4 fails: pending rows that nothing fails under any more)
   FAIL  equiv        6 of 7 items passed      (the fail: the pending row for the vaults' scan_in pins)
   FAIL  rtl          7 of 9 items passed      (the fails: the pending rows for registers and macros)
         note: not a full proof: 12 of 44355 compare points rest on 20000 random cycles

The five rows were taken out of ``signoff/pending``. These checks ran on the placed database; the routed one is
judged again by the sign-off run below.

The quadrant's shift constraints
================================

With SCAN_CLK on every root, the functional inputs' shift budgets count from the mean arrival over all trees
and read up to 148 ps of hold misses at the vaults' DFI inputs (quadrant-signoff-1). A hold cut alone was
refused by the constrained check (276 ports timed for setup with their hold cut). The shift SDC now takes every
path from the link, DFI and ring inputs and the resets out of timing, setup and hold alike. ``get_fanout`` on both
synthesis netlists found what they reach: 575 D pins of the top's flops, three clock-gate enables and the
vaults' DFI read inputs, which reach 145 D pins in each vault; all are scan flops in shift. The early run
accepted it:

.. code-block:: text

   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  sdc          22 of 22 items passed

Hold repair after the tree
==========================

quadrant-route-3's tree stage (setup margin 20 ps, hold margin 15 ps) left hold at -100.8 ps, and its global
routing stage's hold repair ran an hour without a second progress line, so it was stopped. Its paths, read on
``4_cts.odb`` with placement parasitics: scan hops between neighbouring registers of a chain on distant leaves
(``u_column3.u_centre_side.fill_flit[84]/SI``, -99.4 ps at SS: its launching packer register's clock arrives at
304.9 ps and its own at 474.5 ps, behind a leaf buffer of 142 ps), ring input registers (-94 ps at FF), and
column 7's header SRAM write address (-145.9 ps at FF). Variants on the same database, one thread each:

.. list-table::
   :header-rows: 1

   * - variant
     - hold WNS after
     - CLK_Q setup after
   * - repair_timing -hold, as the flow runs it
     - -66.1 ps
     - (not read)
   * - the same with -max_passes 500
     - -111.4 ps
     - (not read)
   * - the same with -allow_setup_violations
     - +15.0 ps
     - -238.5 ps (from -55.2)
   * - delay cells at short scan inputs first, then the repair
     - -32.0 ps
     - -54.9 ps
   * - delay cells at every short register, scan and SRAM input whose setup slack stays above 100 ps, then the
       repair, then the delay cells again (``flow/lib/end_hold.tcl``)
     - +15.0 ps
     - -54.9 ps

The last became the quadrant's hold step at global routing and before routing (commit b82f6b9). In the
global routing stage its slack reads with global-route parasitics took seconds each (twenty endpoints had not
finished in six minutes on a copy), so the cells are now chosen with placement parasitics. The stage then
crashed in the timing repair that followed (segmentation fault in ``GlobalRouter::addDirtyNet``, reached from
``RepairHold::makeHoldDelay``), on nets that the delay cells had made after the global route and outside an incremental one. Put inside an
incremental route on a copy, the route's maze stage then ran over ten minutes on the unlegalized cells, so the
cells now go in before each stage's global route and are legalized there; after the timing repair, what it
left gets cells inside an incremental route with legalization, as the stages' other edits do.

The third attempt of the global routing stage got through the endpoint cells before the route (5,708 cells,
45 endpoints still short, 19 of them held back by setup) and through setup repair (-37.0 ps at the link-port
gate's enable, 2 endpoints inside the 20 ps margin). Its hold repair, run with placement parasitics, reached
the 15 ps margin in minutes (7,367 endpoints at the start, -39.8 ps worst), and the legalization after it
crashed in the router once more (``GlobalRouter::addDirtyNet`` from ``dbInst::setLocation``): with placement
parasitics the repair does not tell the router of its new nets. The incremental route now starts ahead of the
repair (commit bb02900), and the fourth attempt went through.

quadrant-route-3
================

Flow of f4c252a up to the tree, of bb02900 from global routing on, 12 threads, on the views of vault-route-4.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - CLK_V / CLK_Q setup, SS
     - notes
   * - synthesis
     - 43 s
     - \-
     - 11,676 flops, named after the RTL's registers
   * - floorplan, global placement and stitching
     - 26 s, 421 s
     - \-
     - 234 synchronizers stitched first stage to second, 47 lockup latches
   * - placement
     - 55 s
     - +130.8 / +2.1 ps
     - 46,621 cells
   * - clock tree and repair
     - 1,421 s
     - +21.4 / -20.1 ps
     - CLK_V aimed at 556.5 ps, CLK_Q at 356.8 ps; SRAM clock pins -2.5 to 75.3 ps ahead of their launching
       registers; the hold repair left -100.8 ps
   * - global routing and repair
     - 1,444 s
     - +19.8 / -69.0 ps
     - 0 overflow; 1,902 bus taps; 5,708 endpoint cells before the route, setup repair to -37.0 ps, hold
       repair to +15.0 ps with placement parasitics
   * - pre-route
     - 32 s
     - \-
     - three delay cells ahead of each of the link port's two skid gates (enables at -28.1 and -37.8 ps)
   * - global routing again, hold
     - (in the routing stage)
     - +25.9 / -82.5 ps
     - 1,322 endpoint cells, then the repair to +15.0 ps with placement parasitics
   * - detailed routing
     - 1,428 s for the stage
     - \-
     - 0 violations after the third optimization pass
   * - final, extraction
     - 174 s
     - +32.6 / -78.6 ps
     - hold from the extracted SPEF: CLK_V -30.1, CLK_Q -20.2, CLK_R -91.6 ps; GDS streamed in 24 s

CLK_Q setup fell from -37.0 ps after the setup repair to -69.0 ps once the hold repair had run with placement
parasitics and the route was read again: the repair weighs setup with the parasitics it was given. The worst
paths are the packer's ``head_long`` to ``link_rsp_flit1`` and column 7's reset synchronizer to its header
SRAM. The next run should give the hold repair a setup margin, or read global-route parasitics on the few
hundred endpoints left after the endpoint cells. The repair's own
count of inserted buffers is not reliable in this OpenROAD: it fell from 13,865 to 450 where insertions were
rolled back, while the database gained 5,152 and 4,853; the project's hold-buffer report counts the database.

quadrant-route-3
================

Flow of b82f6b9 from global routing on (f4c252a before), 12 threads, on the vault views of vault-route-4.

The final stage now reads the extracted SPEF back, so its figures are sign-off's kind: setup CLK_V +32.6 ps,
CLK_Q -78.6 ps; hold misses by up to 91.6 ps on CLK_R (the ring node's scan hops, which the repair judged with
placement parasitics at +15 ps and global-route parasitics already read at -52 ps on a copy). The project's own
reports on the final database (``make report-physical``): hold cells 14.79% of cell area (26,188 cells,
1,527.8 of 10,331.6 um2; 19,134 HB1xp67 in RVT from the repair, 7,020 in LVT from the endpoint step) against
the 10% limit, FAIL; SLVT 1.5% of cells, PASS; 16.8% of the free core, PASS.

quadrant-route-3 is therefore not better than quadrant-route-2 on setup or on the hold-cell share. What it
shows: the endpoint step removes the repair's stalls and crashes, but hold judged with placement parasitics
costs setup (CLK_Q -37 to -79 ps) and leaves misses once routed, and a 15 ps margin on top of the tree's
outliers (a 142 ps CLK_Q leaf, column 7's late header SRAM clock) costs cells. The cause to fix is the tree:
the outliers that make neighbouring chain registers and the ring node's registers 100 ps apart.

quadrant-signoff-3
==================

``signoff run signoff/quadrant.toml -j 12`` on quadrant-route-3 (commit d2cd898), 4,820 s in all. The first
commit of this record was made while it ran; its end:

.. code-block:: text

   PASS  lock, size, structure, design, placement, lvs, grid, parasitics, corners, drc
   PASS  crossings    15 of 15 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   OPEN  bench        14 of 15 items passed (one_vault, 0.449 FLITs a cycle against 0.54)
   OPEN  coverage, mutants, gatesim (one_vault)
   fail slew/func/SS: 6 pins over; worst endhold_117335177/A 0.399 ns (at most 0.32), hold48357/Y 0.3967 ns
   fail setup/func/SS: -0.078574 ns, u_clocking.u_reset_sync_q.stage2/QN to u_column7.u_header_sram.u_macro/wen_in;
        411 of 29237 endpoints miss
   fail hold/func/SS: -0.091631 ns, u_ring_node.u_stage.out_data[5]/QN to u_ring_node.u_error_counter.busy_seen/SI;
        47 of 29021 endpoints miss (TT -63.4 ps on 6, FF -45.6 ps on 10)
   fail hold/shift/SS: -0.091631 ns, the same path; 6 of 16408 endpoints miss

Crossings, equivalence and the RTL match now pass on the routed quadrant, as they did on its placement, and in
shift only the six ring-node scan hops miss hold: the functional inputs' misses of quadrant-signoff-1 (up to
148 ps at the vaults' DFI inputs) are gone. The pending rows carry these figures. Setup, hold and the hold-cell
share are worse than quadrant-route-2's, for the reasons above. The project's gate-level runs on the routed
netlist (``make gatesim-scan-quadrant gatesim-reset-quadrant`` on the final database) pass: 8 chains of 7,916 to
7,986 cycles shift their pattern with the traced length and polarity, and no control output is unknown in 799
CLK_V cycles after reset.

The run's end (4,820 s):

.. code-block:: text

   PASS  macros 15 of 15, clocks 13 of 13, constrained 19 of 19, exceptions 3 of 3, sdc 22 of 22,
         power 5 of 5, routing 5 of 5, levels, goals
   FAIL  ir           0 of 2 items passed
         fail drop/VSS: 3.7567 % (at most 2.5), 26.3 mV at u_column4.u_header_sram.u_macro (342.448, 82.08)
         fail drop/VDD: 3.6099 % (at most 2.5), 25.3 mV at clksram_hang11 (108.648, 75.87)
   ERROR record       runs/signoff.csv has no row for quadrant: run once with --record, and commit it
   figures: ... power_mw=249.84 period_ns=1.25 setup_slack_ns=-0.078574 ...
   SIGNOFF FAIL quadrant (not signed off): 22 passed; failed: ir, record; open: bench, coverage, mutants,
   gatesim, slack, electrical; not applicable: frozen, antenna, rebuilt, faults

This is the first sign-off run of the quadrant whose IR check reported. Both rails drop most in the SRAM band
(static, with the 57 VDD and 53 VSS bumps as sources, three points each); the grid over the SRAM rows is the
next thing to read. Both failures are listed in ``signoff/pending``.
