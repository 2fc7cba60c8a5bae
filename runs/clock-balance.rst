=====================================================================
Clock trees balanced for review case R10 (vault-route-6, quadrant-route-8)
=====================================================================

On quadrant-route-7 the project's own reports failed three targets: the CLK_V tree over the quadrant (483.6 to
646.7 ps at SS, skew 163.1 ps), CLK_Q insertion (378.5 ps against 350) and the port-register spread of review
case R10 (19.6 to 47.6 ps from the top's mean against 15). The causes read from that layout were these. Each
vault's tree spread its 763 port registers over 37 ps, so no vault pin could bring them all within 15 ps. The
vault pins were aimed with the midway insertion of the vault's Liberty (246.6 ps) and not with the port
registers' own arrival, and they lay 43 ps apart once routed. The write pool's registers hung behind a balancing
chain that legalization had spread, which overshot to 646.7 ps. The builder's CLK_Q leaves at the die's ends
came 30 to 40 ps after the rest.

Vault
=====

After the tree, the port registers (those behind the ``req_``, ``pool_`` and ``rsp_`` ports, found as the
quadrant's reports find them) are aimed at the arrival of their upper quartile. The registers of each early leaf
take one delay cell in front of their clock pins, in whichever of six buffer sizes brings their mean nearest the
target, and lose it again where no size brings them nearer. Three such rounds (``flow/vault/clock.tcl``):

.. code-block:: text

   clock: 763 port registers at 271.6 to 308.8 ps, aimed at 303.0 ps
   clock: 50 port delay cells tried, port registers at 296.2 to 308.8 ps

The SS timing view now also writes the port registers' mean arrival (``vault_SS_ports.tcl``, midway between early
and late on the routed parasitics), which the quadrant's tree reads:

.. code-block:: text

   view: 763 port registers, clock arrival 262.7 to 277.5 ps

vault-route-6 is the vault from commit e4024c9, built by ``make vault-views`` with 4 threads. Global placement
was run again, since the stamps of the earlier vault build no longer matched the committed flow. vault-signoff-8
(``signoff run signoff/vault.toml -j 4``) passed:

.. code-block:: text

   setup/func/SS pass 0.028765 ns, hold/func/FF pass 0.00287 ns, hold/shift/FF pass 0.001643 ns
   port_skew/func/SS/CLK_V pass 0.021399 ns (at most 0.0625)
   figures: ... cell_area_um2=4986.8 ... power_mw=6.6889 period_ns=1.25 setup_slack_ns=0.028765 hold_slack_ns=0.001643
   SIGNOFF PASS vault: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

vault-signoff-9 ran the same check with ``--record`` (SIGNOFF PASS, 27 passed, record not applicable while
recording), which wrote the vault's rows of ``runs/signoff.csv``.

The own reports on vault-route-6: CLK_V 219.9 to 280.8 ps at SS (skew 60.9 ps), hold cells 6.98% of the cell
area, SLVT 0.6%, utilization 57.9% at the floorplan, and the gate-level scan shift (4 chains of 1,703 to 1,705
cycles) and four-state reset (4,000 CLK_V cycles) on sign-off's netlist all pass. The worst hold, +1.6 ps at FF
in shift mode, is an input path from ``req_header[9]`` and is below the 4 to 6 ps by which a block's hold can read
worse at the top.

Quadrant tree
=============

``flow/quadrant/clock.tcl`` changed in five places:

- Each vault pin is aimed at the top's mean less the port registers' arrival from the vault's view (270.1 ps),
  8 ps early, since the routed repair can later take a hang buffer up to 18 ps later but only 4 ps earlier.
- The column gates take ICGx4, and each gate's clock pin is hung from a tap nearer the earliest gate's arrival
  where one comes at least 5 ps nearer.
- A CLK_Q leaf whose registers come after 300 ps has its buffer hung from an earlier tap where one allows.
- A branch more than 10 ps past its target loses the first cell of its balancing chain, in two rounds.
- Each vault and SRAM hang buffer takes the size and flavour, of fifteen, that brings its pin nearest its aim.

A trunk of the column gates' own was tried on quadrant-route-7's placement and not kept: seven BUFx12f cells
every 80 um along the row of gates reached the gates at 119 to 237 ps, against 211 to 258 ps through the
builder's tree, so the outer gates came no sooner. On the new placement the tree stage read:

.. code-block:: text

   clock: column gates at 251.8 237.1 218.6 216.0 220.6 223.8 250.8 253.6 ps
   clock: 8 CLK_Q leaves hung earlier, the latest branch clknet_leaf_186_clk_q_regs at 358.3 ps
   clock: CLK_V aimed at 553.7 ps, 58 branches, 866 delay cells
   clock: CLK_Q aimed at 358.3 ps, 102 branches, 479 delay cells
   clock: vault port registers against the mean of 557.7 ps less 8.0 ps: 1.6 -0.5 -1.6 9.4 0.4 0.9 -0.6 0.3 ps
   clock: SRAM clock pins 6.4 to 41.6 ps ahead of their launching registers

Routed port round
=================

The fourth round of the routed repair (``flow/lib/port_skew.tcl``, settings in ``flow/quadrant/eco.tcl``) takes
two more steps on the extracted wires, ahead of its hold repair:

- Every clock buffer whose registers all lie beyond a clock's bound (CLK_Q 360 ps, CLK_V 620 ps in the round's
  own extraction) takes the SL flavour, in groups that are halved wherever a swap takes setup below the floor.
- Each vault pin's hang buffer takes the size and flavour that brings the vault's port registers nearest the
  top's mean at SS.

On quadrant-route-7's final database the first step took CLK_Q's latest register from 415.8 to 393.4 ps and the
top's latest CLK_V register from 689.1 to 657.3 ps in the round's own terms (the own report read 378.5 and
646.7 ps there), with 1,261 and 29 buffers and setup unchanged at +13.5 ps. The second step read the vault pins
there at -3.7 to +39.0 ps from the mean, and could bring them to -0.1 to +35.5 ps.

quadrant-route-8
================

quadrant-route-8 is the quadrant from commit e4024c9 onward on vault-route-6's views, built by ``make
quadrant-views quadrant-gds quadrant-route-image FREEZE_BLOCKS=1 FLOW_THREADS=11`` from synthesis. Global routing
read no overflow, and detailed routing 0 violations. Setup at the stages, in ps at SS:

.. list-table::
   :header-rows: 1

   * - stage
     - CLK_V
     - CLK_Q
   * - tree
     - +24.9
     - +13.9
   * - global route
     - +28.6
     - -2.5
   * - routed, extracted
     - +55.0
     - -18.6

The first round of the routed repair stopped in its detailed route on a pin without an access point (DRT-1231,
the scan enable of a packer register that the round had not touched). With that net's wires destroyed, the route
ran again and stopped on two more such pins, the scan enable of a link port register and the scan input of
another packer register. Each was a register beside a delay cell of the round's hold repair. The round now also
routes again every signal net of a cell within a micron of a new or moved cell in its row, and repeats the
route up to six times (commits 47f9eba and febed86).

With that, the four rounds (commit febed86) routed with 0 violations each (1,026, 718 and 838 s for rounds 1, 3
and 6 among them). The port round read:

.. code-block:: text

   late_subtrees: CLK_Q round 1, latest register at 430.3 ps, 10472 beyond 360.0 ps
   late_subtrees: CLK_Q round 1, 1643 of 1754 buffers to the fastest flavour, setup 7.3 ps
   late_subtrees: CLK_Q round 2, latest register at 404.2 ps, 4395 beyond 360.0 ps
   late_subtrees: CLK_V round 1, latest register at 614.8 ps, 0 beyond 620.0 ps
   eco: u_vault6 port registers -16.9 ps from the mean of 556.6 ps, -2.7 ps with BUFx4_ASAP7_75t_R
   eco: u_vault3 port registers +3.9 ps from the mean of 556.6 ps, +3.9 ps with BUFx12f_ASAP7_75t_SL

The pins came out 16.9 ps early at most, inside the trim's range, and all eight ended within -2.7 and +3.9 ps.
The flavour swaps moved clock edges that the round's hold repair judged on the previous round's wires, and the
final extraction read CLK_Q hold at -1.5 ps at SS. A fifth round of hold alone (commit bce61fe, run by hand with
the flow's command line, 756 s) added 53 delay cells and left the final report at +1.9 ps.

quadrant-signoff-11 (``signoff run signoff/quadrant.toml -j 12 --record``, about 75 minutes) passed:

.. code-block:: text

   setup/func/SS pass 0.006123 ns, ... to u_packer/link_rsp_flit0[60]$_DFF_P_/D
   hold/func/FF pass 0.001873 ns, u_column6.u_centre_side.fill_flit[61]$_DFF_P_/QN to u_packer/...slot[3][61]
   port_skew/func/SS/CLK_Q pass 0.04852 ns (at most 0.05)
   drop/VSS pass 2.166 %, drop/VDD pass 1.855 %, both at u_column7.u_header_sram.u_macro
   figures: ... cell_area_um2=9605.5 ... power_mw=253.68 period_ns=1.25 setup_slack_ns=0.006123 hold_slack_ns=0.001873
   SIGNOFF PASS quadrant: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The flow's final report had set the setup and hold figures within 0.1 ps. Own reports on the same database:
hold cells 7.79% of the cell area, SLVT 4.4% (2,955 of 67,244 cells, most of them the port round's clock
buffers), and the gate-level scan shift (8 chains) and four-state reset (799 CLK_V cycles) on sign-off's netlist
pass. The clock and flat reports are in the table below.

quadrant-route-9
================

Flat timing on quadrant-route-8 read each vault's port registers 0.4 to 19.8 ps after the top's mean, about
10 ps later than the port round had aimed. The vault's view counts its port registers from an ideal edge at its
pin, and behind a routed hang buffer the vault's first buffers see a slower edge. Against the round's own
figures the offset was 7.3 to 11.9 ps a vault and 9.9 ps on the mean. The trim now counts that offset, and a
sixth round trims the vault pins again with it (commit 3e66766). quadrant-route-9 is quadrant-route-8 with that
round (838 s, 0 violations) and its final stage, built in a folder of its own:

.. code-block:: text

   eco: u_vault0 port registers +12.3 ps from the mean of 555.9 ps, +0.2 ps with BUFx12f_ASAP7_75t_SL
   eco: u_vault3 port registers +14.8 ps from the mean of 555.9 ps, +14.8 ps with BUFx12f_ASAP7_75t_SL
   eco: u_vault4 port registers +10.1 ps from the mean of 555.9 ps, +6.1 ps with BUFx6f_ASAP7_75t_SL

Vault 3's pin was already at the fastest buffer and stayed late. quadrant-route-9 has not been through
sign-off. Its figures below come from the own reports on the flow's own extraction (``6_final.spef``), marked
"flow SPEF", and so do those of quadrant-route-8 in the same columns.

Results
=======

Own reports at SS, on sign-off's parasitics for quadrant-route-8 (which read the same figures as the flow's
extraction) and on the flow's extraction for quadrant-route-9:

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - quadrant-route-7
     - quadrant-route-8
     - quadrant-route-9 (flow SPEF)
   * - CLK_V insertion
     - 600 ps
     - 646.7
     - 578.1
     - 578.1
   * - CLK_V skew
     - 100 ps
     - 163.1
     - 107.9
     - 121.4
   * - CLK_Q insertion
     - 350 ps
     - 378.5
     - 365.7
     - 365.7
   * - CLK_Q skew
     - 80 ps
     - 77.6
     - 88.1
     - 88.1
   * - vault means of CLK_V
     - \-
     - 525.0 to 568.5
     - 512.6 to 517.9
     - not read
   * - R10, worst vault from the top's mean
     - 15 ps
     - 47.6, 8 of 8 over
     - 19.8, 7 of 8 over (TT 7, FF 7)
     - 19.1 at SS, 1 of 8 over (vault 3); TT 2 of 8, FF 5 of 8 (25.6 ps)
   * - flat setup and hold, func and shift, SS/TT/FF
     - 0 ps
     - all met
     - all met, worst hold +1.0 ps (CLK_V, FF, an SRAM input)
     - func SS and TT and shift SS met; CLK_V hold -1.9 ps at FF at the same SRAM input

The latest CLK_V register in both is a top register at 578.1 ps while the vaults end by 554.4 ps, so the top's
own late branch now sets the skew. CLK_Q's skew rose because the flavour swaps took the late subtrees earlier
while the leaves that the tree had clocked earliest, at 277.6 ps, kept theirs. R10 at FF is wider than at SS:
quadrant-route-8 read 13.5 to 29.5 ps there, since the vault pins were trimmed at SS alone. None of these was
judged at more than one corner by the trim, and quadrant-route-9's flat timing was run at SS only.

quadrant-route-9 is therefore not the better layout: the sixth round brought the vault pins earlier at SS, which
the fast corner reads differently, and took 2.9 ps of hold from an SRAM input that no later round repaired.
quadrant-route-8 stays the released layout, and the sixth round and the offset were reverted (commit efb4898),
so that the flow is again the one that built it. A trim that weighs SS and FF together, followed by a hold round, is
the next step for R10.

What failed or went unchecked: quadrant-route-9's sign-off run was started and stopped unfinished, its flat timing
ran in functional mode at SS, TT and FF and in shift mode at SS only, and its picture is not committed. The SRAM clock lead was read at the tree stage only (6.4 to 41.6 ps
against 30 to 50) and has no routed report.
