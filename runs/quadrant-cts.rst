==================================================
Quadrant placement and clock tree (quadrant-cts-1)
==================================================

quadrant-cts-1 takes the quadrant from synthesis through its clock tree around the views of vault-route-1
(LEF and Liberty at SS, TT and FF, written one corner a session from the routed vault), with scan stitched
after global placement: eight chains, each through a share of the top's registers and then through its vault's
four chains, with 33 lockup latches. The views were taken as they stood (``FREEZE_BLOCKS=1``).

The first placement attempt stopped in timing repair at -935 ps on ``scan_out[7]``: the vault's last lockup
latch opens at the falling edge of CLK_V, its Liberty arc to ``scan_out[3]`` is 410 ps, and the path then
crosses 500 um of the quadrant to the west edge, against a 300 ps budget counted from the rising edge. The
quadrant's ``scan_out`` ports are now counted from that falling edge to the next, and the run was repeated.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - CLK_V
     - CLK_Q
     - CLK_R
     - cells
   * - global placement and stitching
     - 801 s
     -
     -
     -
     -
   * - placement repair
     - 735 s
     - +31.2 ps
     - -15.5 ps
     - +2,548 ps
     - 51,470
   * - clock tree, setup and hold repair
     - 1,837 s
     - +7.1 ps
     - -136.1 ps
     - +2,262 ps
     - 64,854

Slack is setup at SS with placement parasitics and propagated clocks. The clock tree script
(``flow/quadrant/clock.tcl``) takes the SRAM and vault clock pins off the tree before the tool builds it,
balances each branch with measured delay chains and hangs the macro pins back at the arrival they need:

.. code-block:: text

   clock: column gates at 241.1 247.6 238.1 239.6 243.4 249.2 271.9 276.3 ps
   clock: CLK_V aimed at 506.2 ps, 53 branches, 662 delay cells
   clock: CLK_Q aimed at 345.5 ps, 123 branches, 345 delay cells
   clock: SRAM clock pins -14.7 to 105.5 ps ahead of their launching registers

Setup repair after the tree started from -311.8 ps at the enable of the clock gate of the link port's skid
registers (``u_link_port.skid_flit``, 256 flops behind one inferred gate on CLK_Q) and stopped at -135.8 ps
with 19 endpoints failing. The gate sits early in the tree while its enable is launched by registers at the
aimed 345 ps, so the enable path loses the difference. Hold repair then found 6,922 endpoints and inserted
9,378 hold buffers.

Open from this run: the gating check of the inferred CLK_Q gates (the delay chains should stand ahead of an
inferred gate, not behind it), CLK_Q insertion above its 350 ps limit, SRAM clock leads outside the 30 to 50
ps window, and the hold-buffer count. Global routing was started after this record.

Second pass (quadrant-cts-2 and quadrant-route-1)
=================================================

quadrant-cts-2 rebuilds the quadrant on the vault's new outline (59.616 x 117.180 um), with a 12 um fan-out
channel under the vaults, a 100 um spine, a placement density of 0.5 and the port buffers ahead of the placer.
Its floorplan and placement were read with the vault's LEF of vault-route-2's clock tree stage (the same
outline and pins as the routed vault) and the Liberty of vault-route-1. From the clock tree on it read the
Liberty of vault-route-2, and its global routing that of vault-route-3. A clean ``make`` reads the final views
throughout, so its figures can differ by a few picoseconds.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - CLK_V
     - CLK_Q
     - cells
   * - placement repair
     - 143 s
     - +129.8 ps
     - +3.1 ps
     - 50,627
   * - clock tree, setup and hold repair
     - 2,416 s
     - +53.3 ps
     - -11.5 ps
     - 63,879

With the delay chains now ahead of each inferred clock gate, setup repair after the tree started from
-267.0 ps at ``_27804_/ENA`` and ended at -11.4 ps on two endpoints at that enable. Hold repair found 7,272
endpoints and inserted 10,404 hold buffers.

.. code-block:: text

   clock: CLK_V aimed at 526.4 ps, 48 branches, 643 delay cells
   clock: CLK_Q aimed at 350.4 ps, 102 branches, 333 delay cells
   clock: SRAM clock pins -45.4 to 61.6 ps ahead of their launching registers

Global routing (quadrant-route-1) did not converge. A routing pass without extra iterations, with its
congestion report binned by place, showed where:

.. list-table::
   :header-rows: 1

   * - edit
     - total overflow
     - where
   * - none
     - 175,779
     - the bottom 13 um of every vault and the GCells under them (capacity 0): the write pool's data bus, each
       bit one net to four vaults' pins, routed its trunk along the pin edge
   * - a buffer below each column's SRAM row for each vault pin of a shared net, all at one height
     - 83,211
     - the row of those buffers, across the whole width
   * - the same, each net's buffers at its own height over 28 um of the bus band
     - 17,230
     - the four pool SRAMs and the packer around them (M4 13,736), where the east-west wires of the centre
       have only M6 over the macros
   * - the same, with two sites of padding on every cell
     - 17,272
     - unchanged, so the cause is wiring round the macros and not cell density

The bus taps (``flow/quadrant/bus_taps.tcl``, 1,985 buffers on 485 nets) are now part of the global routing
stage. The flow's global routing with them was stopped after 39 extra iterations without an end. The next
floorplan moves the pool SRAMs out of the packer's area. No quadrant detailed routing, GDS or sign-off run
exists yet.
