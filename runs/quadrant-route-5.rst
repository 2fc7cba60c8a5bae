=======================================
quadrant-route-5 and quadrant-signoff-7
=======================================

quadrant-route-5 took quadrant-route-4's placement (RTL before linked reads, vault views of vault-route-4) through
the flow of d436a7f from the clock tree on, on 8 threads to global routing and 12 from there. Its changes aimed at
the two clock misses of quadrant-signoff-5.

- The link port's two inferred clock gates each clocked 256 skid registers and stood about 230 ps ahead of them
  in the tree, so their enables missed and the stage before routing delayed the gates by 4 and 5 cells. Gates with
  under 200 ps of enable slack at ideal clocks are now split before the tree into copies of 32 registers (16
  copies here). The tree stage read CLK_Q setup +6.8 ps, where quadrant-route-4 read -33.6 ps.
- SRAM and vault taps had been hung on BUFx2 delay cells, which then drove up to four buffers with a 101 ps
  slew. Such a delay cell is now a BUFx4.
- Late enables take SLVT before any delay cell. Five gate copies still took 1 or 2 delay cells (worst -19.2 ps).

.. code-block:: text

   flow: 5_2_route took 1364.81 s        drt: 0 violations
   eco round 1: 210 cells to the fastest flavour, 1263 delay cells, 0 violations
   eco round 2: setup CLK_V +102.8 CLK_Q +4.3 ps, 5 delay cells, 0 violations
   final: setup CLK_V +102.8 CLK_Q +4.3 CLK_R +3548.3 ps, hold CLK_V 0.0 CLK_Q 0.0 CLK_R +1.9 ps
   report: PASS hold_share/quadrant 7.13%        report: PASS slvt_share/quadrant 2.0%

quadrant-signoff-7 (``signoff run signoff/quadrant.toml -j 10 --record`` on d436a7f) read SIGNOFF FAIL with 22
checks passed. CLK_Q port skew now passes at SS and TT, and the gate-level reset_q and gating runs pass with the
link model's own reset count (b499a98). Clock slew at TT fell to 65.4 ps on one pin (75.6 ps on three). New
misses are listed in ``signoff/pending``:

.. code-block:: text

   fail hold/func/FF: -0.006058 ns, rst_v_n to u_clocking.u_reset_sync_v.stage1$_DFF_P_/D; 1 of 29034 endpoints
   fail output_setup/shift/SS: -0.018927 ns, u_vault7/scan_out[3] to scan_out[7]; 1 of 1612 endpoints
   fail slew/func/SS: 2 pins over; worst u_packer/_26920_/A 0.3226 ns (at most 0.32)
   fail final/test=reset_all: fails from seed3: vault 5 request 3255 answered normally after request 2788 was answered disabled
   figures: power_mw=249.35 setup_slack_ns=-0.018927 hold_slack_ns=-0.006058 cell_area_um2=9480.5

one_vault failed as expected on this RTL (0.449). The own clock, flat-timing and packer reports were not run on
this route. quadrant-route-4 stays the README's picture, since route-5 traded two clock misses for three new
slack and slew misses.
