==========================================================
The port round of the routed repair (quadrant-route-7)
==========================================================

quadrant-signoff-8 failed on one item: two link response registers arrived 50.7 ps after CLK_Q's mean at FF,
against 50. Both hang on ``clkbuf_leaf_331_clk_q_regs``, which a BUFx12f of the balancing chain
``clkdelay_CLK_Q_134`` drives over a long wire together with 15 other leaves. With sign-off's FF parasitics
the wire alone takes 39 ps and reaches the leaf with a 117 ps edge:

.. code-block:: text

   16   41.8   16.5   11.8  214.1 ^ clkdelay_CLK_Q_134_022097/Y (BUFx12f_ASAP7_75t_L)
              117.0   39.0  253.1 ^ clkbuf_leaf_331_clk_q_regs/A (BUFx8_ASAP7_75t_L)
   12   10.6   16.3   31.5  284.6 ^ clkbuf_leaf_331_clk_q_regs/Y (BUFx8_ASAP7_75t_L)
               16.6    1.3  285.9 ^ u_packer/link_rsp_valid[0]$_SDFF_PN0_/CLK (SDFHx1_ASAP7_75t_L)

A fourth round of the routed repair (``flow/lib/port_skew.tcl``, settings in ``flow/quadrant/eco.tcl``) finds
the registers that meet a port through buffers and inverters, and gives the leaf of any that lies more than
45 ps from its clock's mean the SL flavour of the same cell, unless setup falls below its floor. The layout
keeps its wires, and the round's hold repair then counts the earlier edge. Run as its own stage, without that
repair, the swap left hold at +3.3 ps against the 5 ps margin and was undone, so it became a round.

The same round takes a second fix. With the flat timing report reading every vault net (below), it found ten
ring inputs short of hold at SS, worst ``ring_in_valid`` to ``u_ring_node.vault_enable[5]`` at -5.5 ps (-0.2 ps
at TT). The quadrant's own session counts the ring's input budget from the mean CLK_R arrival of the top's
registers (612.5 ps at SS), and the flat one from the mean over all 2,312 CLK_R registers (507.3 ps), almost
all of them inside the vaults. The endpoints behind ``ring_in_*`` take that 105.2 ps on top of their margin.
CLK_R has a 10 ns period, so the 553 delay cells cost no setup that matters (+3,307.6 ps remains).

quadrant-route-7 is quadrant-route-6 with the fourth round (commit 38ac16a, 11 threads, 1,259 s, 611 nets
routed again with 0 violations). quadrant-signoff-9 judged an intermediate database with the leaf swap alone
(commit 9d26fca):

.. code-block:: text

   port_skew/func/FF/CLK_Q pass 0.046226 ns (at most 0.05), u_packer/link_rsp_valid[0]$_SDFF_PN0_/CLK at 0.2626,
       mean 0.2163; 0 of 778 port registers over
   port_skew/func/TT/CLK_Q pass 0.038766 ns, port_skew/func/SS/CLK_Q pass 0.028022 ns
   FAIL  clocks       13 of 14 items passed, 5806 s
         fail pending/port_skew/func/FF/CLK_Q: nothing fails under the pending row ...: remove the row
   figures: ... power_mw=252.3 period_ns=1.25 setup_slack_ns=0.013282 hold_slack_ns=0.005008 ...
   SIGNOFF FAIL quadrant (not signed off): 28 passed; failed: clocks

The only failure was the pending row of the miss that the round had closed, and the row is gone.

quadrant-signoff-10 judged quadrant-route-7 (``signoff run signoff/quadrant.toml -j 12 --record`` from commit
7151b04, 5,410 s to its last check) and passed:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 2130 s
   PASS  clocks       13 of 13 items passed, 4808 s
   PASS  ir           2 of 2 items passed, 5037 s
   port_skew/func/FF/CLK_Q pass 0.046226 ns (at most 0.05), ... 0 of 778 port registers over
   hold/func/FF pass 0.005008 ns, setup/func/SS pass 0.013282 ns (u_packer/older[12] at its D input)
   drop/VSS pass 2.1659 %, drop/VDD pass 1.856 %, both at u_column7.u_header_sram.u_macro
   figures: ... cell_area_um2=9573.8 power_mw=252.3 period_ns=1.25 setup_slack_ns=0.013282 hold_slack_ns=0.005008 ...
   SIGNOFF PASS quadrant: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The project's own reports on the same database: hold cells 7.52% of the cell area (7.21% before), SLVT 2.2%,
the packer select +19.5 ps at SS, flat timing as in the table below on sign-off's parasitics, and the gate-level
scan shift (8 chains of 8,250 to 8,318 flops) and four-state reset (799 CLK_V cycles) on sign-off's netlist.
The quadrant's clock tree and the port spread of review case R10 still fail (below).

Flat timing with the vaults read in full
========================================

The flat sessions had left 74,240 vault nets without parasitics. Sign-off writes both SPEF files with the
divider ``|`` and keeps the slash of the vault's kept ``u_formatter`` names bare, and OpenSTA's reader takes any
slash that is not escaped as a hierarchy separator, so ``u_vault7|u_formatter/hold4081`` named an instance
``u_formatter`` that does not exist. The joined SPEF is now written with ``/`` as its divider and every slash
of a name escaped (commit 9c9fa18). The old CLK_V hold misses (-18.4 ps at SS) came from the missing wires and
are gone. The bad inputs: a vault SPEF without one formatter net fails the annotation check, and the slow clock
leaf fails CLK_V hold, which the good layout meets.

.. list-table:: flat timing, worst slack in ps (setup / hold), quadrant-route-6 against quadrant-route-7
   :header-rows: 1

   * - session
     - CLK_Q, route-6
     - CLK_R, route-6
     - CLK_V, route-6
     - CLK_Q, route-7
     - CLK_R, route-7
     - CLK_V, route-7
   * - func SS
     - +8.5 / +6.0
     - +4,900.5 / -5.5
     - +6.6 / +7.4
     - +13.3 / +6.0
     - +4,900.5 / +8.2
     - +6.6 / +7.4
   * - func TT
     - +187.4 / +5.6
     - +4,918.7 / -0.2
     - +276.3 / +7.2
     - +187.4 / +5.6
     - +4,918.7 / +5.9
     - +276.3 / +7.2
   * - func FF
     - +247.5 / +5.0
     - +4,928.5 / +2.6
     - +355.5 / +5.1
     - +246.5 / +5.0
     - +4,928.5 / +6.4
     - +355.5 / +5.1

route-6 was read with sign-off's parasitics of quadrant-signoff-8 and route-7 with those of quadrant-signoff-10.
The flow's own extraction of route-7 gave the same figures. Shift passes at every corner on route-7 (setup
+88.0 ps at SS, hold +13.3, +8.8 and +5.0 ps).

The port spread of review case R10 stays open, and its cause lies in the vault. Each vault's own tree spreads
its 763 port registers over 37 ps at SS, so no placement of the vault pins meets a window of 15 ps either
side of the quadrant's mean. On top of that the vaults' clk_v pins lie 43 ps apart (306.2 to 348.9 ps with the
SDC's clock driver), which moves each vault's window:

.. code-block:: text

   report: figure port_spread/SS/mean 579.9 ps over 881 registers of the top, 588.2 ps over all 53233
   report: FAIL port_spread/SS/u_vault0 33.0 ps (limit 15 ps, 763 registers at -33.0 to 4.1 ps from the mean)
   report: FAIL port_spread/SS/u_vault5 47.6 ps (limit 15 ps, 763 registers at 10.4 to 47.6 ps from the mean)

The quadrant's CLK_V tree misses for the same two reasons and a third. The latest registers are the write
pool's (up to 689 ps with the SDC's clock driver), behind a balancing chain of more than ten BUFx2 cells that
legalization placed apart, so that several of its nets carry 5 to 6 fF and the chain overshoots its aim. The
column gates arrive 240 to 280 ps after the pin (quadrant-cts-1), which with a vault's own 258 ps mean puts the quadrant's
registers near 580 ps before any balancing. A fix needs the vault's tree to balance its port registers, and
the top's tree to be rebuilt with a faster trunk to the column gates. Neither was tried in this session.
