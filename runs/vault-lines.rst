========================================================================
Vault clock lines from the root, a trial on quadrant-route-15 (not kept)
========================================================================

Review case R10 asks every vault's port registers to lie within 15 ps of the top's mean CLK_V arrival. On
quadrant-route-15 the project's flat timing (sign-off's parasitics, quadrant-signoff-15) meets it at SS for every
vault and misses it at TT for vaults 6 and 7 and at FF for vaults 0, 3, 6 and 7, by up to 9.6 ps. This record gives
what the clock paths showed, the trial that followed, and why it was not kept.

What the clock paths showed
===========================

A one-off sta query (the flat timing script's loading, ``scripts/report/timing.tcl``, on quadrant-signoff-15's
netlists and parasitics; the query is not kept) expanded the clock path from the ``clk_v`` pin to one port register
of each vault at SS and at FF and summed the net delays (input pin less driver output) of the top's part, from the
pin to the vault's ``clk_v``:

.. code-block:: text

   vault   top's wire delay SS/FF   port register SS/FF    FF port window (flat report)
   0       44.0 / 42.6 ps            580.2 / 357.9 ps      +9.2 .. +20.6 ps
   1       31.8 / 30.7               584.5 / 351.7         +3.5 .. +14.9
   2       23.0 / 22.7               584.6 / 349.1         +0.8 .. +12.2
   3       21.5 / 21.2               585.5 / 353.5         +5.1 .. +16.5
   4       21.2 / 20.9               588.2 / 349.0         +0.8 .. +12.2
   5       27.0 / 26.8               580.5 / 346.5         -1.6 .. +9.8
   6       38.2 / 37.0               589.2 / 356.6         +8.1 .. +19.5
   7       41.3 / 40.2               583.4 / 362.4         +13.2 .. +24.6

Wire delay is the same at both corners and cell delay at FF is about 0.55 of that at SS, so a vault whose pin is
reached through more wire comes later at FF for the same arrival at SS. Vaults 0, 6 and 7 sit at the ends of the
trunk: column 0's gate hangs 115 um from its leaf buffer, and columns 6 and 7 lie behind a repeater 150 um out.
Vault 3's top part has little wire; its column gate and chain cells are in the fastest
flavour, whose delay falls less from SS to FF. A hang buffer's size and flavour move
a pin at SS and FF nearly alike (round 6 already chose them for both corners), and the vaults' earliest registers
bound how early a pin may come at SS (CLK_V's skew over the quadrant, 97.8 ps against 100).

The trial
=========

Two routed rounds, written in a scratch copy of ``flow/quadrant/eco.tcl`` as its rounds 13 and 14 (not kept: the
rounds of those numbers in the committed flow are another change, runs/sram-retap-2.rst), run by hand on
quadrant-route-15's twelfth-round database with 11 threads:

- Round 13 gave vaults 0, 3, 6 and 7 each a line of their own: a copy of the column gate on the same enable beside
  the vault's hang buffer, fed from a CLK_V trunk net ahead of the gate through BUFx12f clock buffers spread evenly
  from the net's driver to the hang buffer. It tried every trunk net ahead of the gate, 1 to 8 buffers and the L and
  R flavours, each time predicting the port registers at SS and FF as this session's arrival plus the vault view's
  latency plus the difference between the flat report and this session on the database before the change, with
  the new nets taken as 0.18 fF/um of wire capacitance; it kept the choice within 10 ps of the mean at both corners
  with the least change at FF. It routed the new nets and repaired nothing.
- Round 14 read the lines extracted and could trim the hang buffer's size and flavour and the line's flavour.

.. code-block:: text

   eco: u_vault0 to take a line from clknet_1_0_0_clk_v, 6 BUFx12f_ASAP7_75t_L, predicted SS -5.0..+9.8, FF -2.1..+9.3; now SS -9.9..+5.0, FF +9.2..+20.6
   eco: u_vault3 to take a line from clknet_leaf_0_clk_v, 3 BUFx12f_ASAP7_75t_L, predicted SS -5.3..+9.5, FF -4.3..+7.1; now SS -4.5..+10.2, FF +5.1..+16.5
   eco: u_vault6 to take a line from clknet_0_clk_v, 6 BUFx12f_ASAP7_75t_L, predicted SS -5.8..+9.0, FF -8.6..+2.8; now SS -1.2..+13.6, FF +8.1..+19.5
   eco: u_vault7 to take a line from clknet_0_clk_v, 6 BUFx12f_ASAP7_75t_L, predicted SS -9.1..+5.7, FF -4.0..+7.4; now SS -7.1..+7.7, FF +13.2..+24.6
   eco: 0 violations                                                                                     (round 13)
   eco: u_vault0 port registers SS -7.4..+7.4, FF +11.1..+22.5 with BUFx6f_ASAP7_75t_SL on a line of BUFx12f_ASAP7_75t_SL; SS +13.8..+28.6, FF +18.5..+29.9 with BUFx12f_ASAP7_75t_SL on BUFx12f_ASAP7_75t_L
   eco: u_vault3 port registers SS -1.5..+13.3, FF +6.2..+17.6 with BUFx6f_ASAP7_75t_SL on a line of BUFx12f_ASAP7_75t_SL; SS +10.8..+25.6, FF +9.7..+21.1 with BUFx6f_ASAP7_75t_SL on BUFx12f_ASAP7_75t_L
   eco: u_vault6 port registers SS -9.3..+5.5, FF +6.7..+18.1 with BUFx6f_ASAP7_75t_R on a line of BUFx12f_ASAP7_75t_SL; SS +20.3..+35.1, FF +16.6..+28.0 with BUFx3_ASAP7_75t_R on BUFx12f_ASAP7_75t_L
   eco: u_vault7 port registers SS +3.7..+18.5, FF +24.5..+35.9 with BUFx6f_ASAP7_75t_SL on a line of BUFx12f_ASAP7_75t_SL; SS +31.5..+46.3, FF +34.4..+45.8 with BUFx12f_ASAP7_75t_L on BUFx12f_ASAP7_75t_L

Round 14 was stopped during its routing, and the database went back to the twelfth round's.

What it showed
==============

- Read extracted in round 14, before its trim, the lines came 16 to 40 ps later at SS than round 13 had predicted.
  A one-off openroad query on round 13's routed database with the flow's extraction expanded vault 7's line: each
  of its six nets of about 40 um carried 7.0 to 14.5 fF and took 3.5 to 9.1 ps of wire delay at both corners, and
  each buffer 23.1 to 28.6 ps at SS. From the root buffer to vault 7's pin the line held 48.2 ps of wire and
  200.2 ps (SS) or 112.1 ps (FF) of cells: more wire than the tree's 41.3 ps.
- Before the trim the lines had taken each vault's lag at FF over SS almost away (vault 7 from 18.6 to 1.2 ps
  between the windows' centres), but only because they were late at SS: a buffer taken out to meet SS takes
  about 0.55 of its delay out at FF and leaves the wire. Trimmed to meet SS, every lined vault came back to a lag
  at FF like the tree's, and round 14 predicted vault 7 worse than before at both corners.
- A line from the root covers the same distance as the trunk and carries the same wire, so no top-level path
  brings a far vault's share of wire down to that of the top's registers. Only vault 0's path, which doubles back
  through a leaf buffer 115 um away, had wire to spare: its line held 28.8 ps against the tree's 44.0, worth about
  6 ps at FF, short of closing the other three.

R10 at TT and FF stays open in ``signoff/pending``. What remains is a change of the hardened vault, whose clock tree
would need a lower share of its delay in wire and in the fastest flavour, so that all eight vaults come earlier at
FF for the same arrival at SS, with the hold that the vaults' launches into the staging SRAMs' write data lose there
repaired at the top: their worst hold at FF lies 1.7 to 17.3 ps today (a one-off sta query on quadrant-signoff-15's
parasitics; vault 3 has none under 30 ps).
