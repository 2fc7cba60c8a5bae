=====================================
Quadrant routing (quadrant-route-2)
=====================================

quadrant-route-2 takes the quadrant from its floorplan to GDS on the final views of vault-route-3 (LEF,
Liberty at SS, TT and FF, GDS). The pool SRAMs stand in the SRAM band between columns 3 and 4, whose rows
move 19 um apart, so that the packer's wires in the bus band below have every layer. The stages ran one after
the other on 8 threads (12 for detailed routing) from the flow of this record's commit, with the vault views
frozen.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - CLK_V
     - CLK_Q
     - cells
     - note
   * - global placement and stitching
     - 501 s
     -
     -
     -
     -
   * - placement repair
     - 694 s
     - +147.0 ps
     - -2.8 ps
     - 46,608
     - ideal clocks
   * - clock tree, setup and hold repair
     - 1,505 s
     - +77.0 ps
     - -87.1 ps
     - 61,311
     - 10,394 hold buffers
   * - global routing and repair
     - 3,255 s
     - +17.3 ps
     - -30.0 ps
     - 65,542
     - no overflow after three extra iterations, 492 hold buffers
   * - gate delay, global routing again, hold repair
     - 56 s and about 600 s
     - +40.2 ps
     - -1.4 ps
     -
     - 185 hold buffers
   * - detailed routing
     - about 2,200 s
     - 
     - 
     -
     - 0 violations
   * - final, extraction
     - 159 s
     - +160.9 ps
     - +146.4 ps
     -
     - the flow's own extracted report

The congestion pass on the placed database (global routing without extra iterations) read 1,094 overflow,
against 17,230 for the earlier floorplan, the rest at the pool's pin channels and the fan-out channel above
them.

After the tree, CLK_V is aimed at 555.7 ps and CLK_Q at 361.9 ps, with the SRAM clock pins 7.8 to 45.9 ps
ahead of their launching registers. The CLK_Q aim is 12 ps above the 350 ps target: its latest branch without
a gate sets it, and the pool's write side now sits 60 um further from the clock pins.

The one endpoint that repair could not close was the enable of the inferred clock gate over the link port's
256 skid registers, whose gate stands early in the tree while its enable comes from the distributor's accept
decision (-30.0 ps after global routing). ``flow/quadrant/pre_route.tcl`` puts delay cells ahead of each gate
that still misses (three BUFx2 here), which moves its registers later by the same 55 ps; hold repair then
added 185 buffers, most on the link's data inputs to those registers. The remaining -1.4 ps is for the
routed repair.

Sign-off (quadrant-signoff-1 and quadrant-signoff-2)
====================================================

quadrant-signoff-1 ran on the first final database and was stopped during DRC, once its other checks had
reported. The netlist check, and with it rtl, structure, crossings, equiv, power and ir, could not read the
final netlist, since the bus taps and the clock tree's delay chains gave a buffer and its output net one
name. The same clash left 3,182 nets with partial parasitics. The final stage now renames such nets
(``rename_instance_nets``, 3,220 nets), and the gate-level runs on the synthesis netlist failed at the DRAM
model's first check, because the bench's copy of the vaults' reset pipeline started at zero, as if the vaults
were already in reset at time zero. It now starts at one.

Figures of quadrant-signoff-1 that the renaming does not change:

.. code-block:: text

   fail setup/func/SS: -0.019159 ns, u_packer/g_candidate[3].u_candidate.ready_position[0] to u_packer/older[24]; 22 of 29236 endpoints miss
   fail hold/func/FF: -0.022259 ns, u_packer/g_candidate[3].u_candidate.ready_position[2] to fill_flit[460]/SI; 312 of 29020 endpoints miss
   fail hold/shift/SS: -0.1477 ns, dfi6_rddata[141] to u_vault6/dfi_rddata[141]; 1227 of 18143 endpoints miss
   fail slew/func/SS: 10 pins over; worst bustap_163834298/A 0.3766 ns (at most 0.32)

Hold in functional operation misses by up to 22 ps where the flow's repair at global routing had aimed 5 ps
beyond zero. In shift, the misses ran from the link, DFI and ring inputs and into the vaults' functional
inputs, which end on D pins that shift never captures. quadrant-signoff-2 ran with those hold checks dropped
in the shift SDC, and the shift misses fell to 43 endpoints at FF, all from the resets. The constrained check
of the early run then refused the cut (276 ports timed for setup with their hold cut), so the cut was taken
out again. The shift budgets of these ports are measured from the mean SCAN_CLK arrival over all three trees,
about 170 ps before the vaults' own registers; a reference on the CLK_V tree, as in functional operation, is
the fix to try next.

quadrant-signoff-2 ran on the renamed database. Results at the time of this record (IR, DRC and routing had
not reported):

.. code-block:: text

   PASS  lock, size, design, structure, placement, grid, lvs, parasitics, corners, power
   FAIL  crossings    9 of 14 items passed
   FAIL  equiv        5 of 6 items passed (macros: 32 of 7600 macro inputs differ, the vaults' scan_in pins)
   OPEN  bench        14 of 15 items passed (one_vault)
   OPEN  coverage     1 of 2 items passed (stops at one_vault)
   ERROR mutants      needs one_vault to pass on the clean RTL
   FAIL  gatesim      18 of 20 items passed (one_vault on both netlists)
   FAIL  electrical   slew: 10 bus-tap inputs over 0.32 ns, worst 0.3766 ns
   FAIL  slack        setup/func/SS -18.4 ps (15 endpoints, packer candidate to link_rsp_flit0 register)
                      hold/func/SS -6.1 ps (5), TT -14.4 ps (13), FF -19.2 ps (88), worst in column 7's flush
                      hold/shift/SS -87.7 ps, FF -77.3 ps (43), all from rst_r_n, with the shift cut above

The crossings check found two faults of the scan stitching. Each chain's hop from the top's last CLK_V
lockup latch into its vault's chain 0, which starts on CLK_R, had no entry; it is now listed with its reason.
At four groups of synchronizers, a chain hops between clock trees right after a first stage, so that stage
feeds a lockup latch as well as its second stage. The stitching must keep each first stage followed by its
own second stage, which needs the quadrant stitched again from global placement.

The routed repair (``flow/lib/eco.tcl``: extraction, setup, hold at a 10 ps margin, and detailed routing of
the 9,579 nets that it changed) added 3,258 hold buffers and met setup at +5.1 ps, but its detailed routing
showed 1.8 million markers at 60% of the first pass and was stopped. Its cause is not known yet, so no level
runs the repair for now (it needs the level's own ``flow/LEVEL/eco.tcl``, with margins of 5 ps for setup and
10 ps for hold in that run).
