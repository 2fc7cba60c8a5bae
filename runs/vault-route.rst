===========================================
Vault from placement to GDS (vault-route-1)
===========================================

vault-route-1 takes the vault (six read-buffer entries, the RTL of 2c8de9e) from synthesis to GDS with the
stages that this run added to the flow: scan stitching after global placement, the clock tree with hold repair
at SS and FF, global routing with repair, detailed routing, fill, extraction and streaming. Each stage ran with
eight threads on a machine shared with bench and mutant builds, so the times below are long.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis, floorplan, global placement and stitching
     - 54 s, 25 s, 121 s
     - 5,888 scan flops in four chains of 1,472, five lockup latches
   * - placement repair
     - 32 s
     - CLK_V +9.0 ps at SS, ideal clocks
   * - clock tree and repair
     - 150 s
     - 3,811 hold buffers, CLK_V +14.1 ps
   * - global routing and repair
     - 100 s
     - no overflow, CLK_V -25.4 ps before repair and +8.2 ps after
   * - detailed routing
     - 6,478 s
     - no violation after nine passes
   * - fill, extraction, GDS, views
     - 66 s, 10 s, 4 min
     - LEF and Liberty at SS, TT and FF for the quadrant

Scan
====

The chains are stitched by location after global placement: CLK_R flops of the ring node first in chain 0,
then a serpentine through 4.32 um stripes. Chain 0 changes tree once (CLK_R to CLK_V), and each chain ends in
a latch, so the vault has five DLLx1 lockup latches. The gate-level shift simulation on the final netlist
passes on all four chains (1,472 flops each), and the four-state reset simulation finds no unknown control
output in 4,000 CLK_V cycles:

.. code-block:: text

   GATESIM PASS reset vault: no unknown control output in 4000 CLK_V cycles after reset
   SCAN TRACE PASS
   GATESIM PASS scan: 4 chains shift their pattern with the traced length and polarity

Clock tree and hold
===================

The tree is the tool's own, with wires estimated on M5 and LVT BUFx4, BUFx8 and BUFx12f buffers. Measured
on the sign-off netlist with its SS parasitics (``make report-clock-vault``), CLK_V reaches its 5,614 register
clock pins between 171.9 and 227.4 ps, mean 207.4 ps: 55.5 ps of skew against the 80 ps limit and 227 ps of
insertion against the 300 ps aimed for and the 350 ps limit. CLK_R spreads from 120.7 to 139.8 ps.
``report_clock_skew`` reads 195 ps on the same tree, since it counts the clock pins of the 97 inferred clock
gates as sinks.

The first hold repair, with all of the kit's hold buffers free, used 3,394 HB4xp67 cells (8.0% of cell
area). Of the 3,656 endpoints short of the 5 ps margin after the tree, 1,280 were scan hops (SI), short by less
than 10 ps since the SDFH's clock-to-QN at FF barely covers the 10 ps hold uncertainty, and about 450 were
column inputs, whose 15 ps minimum budget leaves them 30 to 40 ps short. The flow now frees HB1xp67 alone:

.. list-table::
   :header-rows: 1

   * - hold buffers
     - count
     - area
     - share of cell area
   * - HB1xp67 to HB4xp67 free
     - 3,394 (all HB4xp67)
     - 346 um2
     - 8.0%
   * - HB1xp67 alone, after the tree
     - 3,811
     - 221 um2
     - 5.3%
   * - HB1xp67 alone, after global routing
     - 3,903
     - 228 um2
     - 5.4%

Routing
=======

Global routing used 51% of M2, 53% of M3, 25% of M4, 17% of M5 and 1% of M6, with no overflow. The
detailed router started from 9,961 violations, most of them end-of-line keep-outs and shorts on M2 and M3
where the pins are reached:

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6
   EOL                  0    540      0    124      0     54      0      3      0      0
   Metal Spacing       19    259      0    650      0    153      0     71      0      2
   Short                0    854     33    315      4     96      6     48      0      3
   eolKeepOut           0   3120      0    464      0    255      0     27      0      0

It took 1,814, 1,379, 36 and 2 violations through the next passes and ended clean, but the first three passes
took 18 to 28 minutes each. The quadrant's run therefore keeps half of M2 and 40% of M3 back in global
routing, which pushes wires onto M4 and M5.

Sign-off
========

The run is in ``runs/vault-signoff.rst``.

Not done in this run: the RTL of this run predates the five-entry miss FIFO, the scan inputs were not
repaired for hold in shift, and no buffer stands at 51 ports. Each of these needs the vault's next run.
