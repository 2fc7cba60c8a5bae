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
