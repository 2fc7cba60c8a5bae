====
Runs
====

Every run that decided something, newest last. Slack is setup slack at SS in ps: with ideal clocks and
placement parasitics up to global placement, with propagated clocks after the tree, and from sign-off's own
extraction for a sign-off run. Hold is the worst hold slack of the run's own repair or of sign-off in any mode.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - WNS CLK_V
     - WNS CLK_Q
     - WNS CLK_R
     - TNS
     - hold
     - overflow
     - DRC
     - cells
     - cell area (um2)
   * - vault-place-1
     - before c17dbd7
     - vault
     - global placement
     - +67.6
     - \-
     - +5,410
     - 0
     - \-
     - \-
     - \-
     - 18,394
     - 3,313
   * - vault-place-2
     - f4bbc91
     - vault
     - global placement
     - +9.0
     - \-
     - +5,417
     - 0
     - \-
     - \-
     - \-
     - 19,834
     - 3,666
   * - quadrant-place-1
     - f4bbc91
     - quadrant
     - global placement
     - +68.6
     - +4.7
     - +1,073
     - 0
     - \-
     - \-
     - \-
     - 46,748
     - 7,624

   * - quadrant-place-2
     - RTL of 4a6e25c
     - quadrant
     - global placement
     - +65.3
     - +3.3
     - +740.6
     - 0
     - \-
     - \-
     - \-
     - 48,034
     - 7,715

   * - vault-route-1
     - RTL of 2c8de9e
     - vault
     - GDS
     - +8.2 (global route)
     - \-
     - +4,872
     - 0
     - 3,903 hold buffers
     - 0
     - 0 after 9 passes
     - 25,213
     - 4,197
   * - vault-signoff-2
     - RTL of 2c8de9e
     - vault
     - sign-off, FAIL
     - +17.1
     - \-
     - \-
     - \-
     - -15.4 (shift), +1.8 (func FF)
     - \-
     - 0 (15,339 stock)
     - 25,213
     - 4,197
   * - quadrant-cts-1
     - RTL of 2c8de9e with the DFI command bit tied at the top
     - quadrant
     - clock tree
     - +7.1
     - -136.1
     - +2,262
     - \-
     - 9,378 hold buffers
     - \-
     - \-
     - 64,854
     - 9,225
   * - vault-route-3
     - 872760c
     - vault
     - GDS
     - +18.8 (global route)
     - \-
     - +4,882
     - 0
     - 10 ps margin
     - none
     - \-
     - 28,709
     - 4,598
   * - vault-signoff-4
     - 872760c
     - vault
     - sign-off, PASS
     - +16.6
     - \-
     - \-
     - 0
     - +4.6 (FF)
     - \-
     - clean
     - 28,709
     - 4,598
   * - quadrant-cts-2
     - 04ce2ea
     - quadrant
     - clock tree
     - +53.3
     - -11.5
     - +3,131
     - \-
     - 10,404 hold buffers
     - \-
     - \-
     - 63,879
     - 9,045
   * - quadrant-route-1
     - 04ce2ea
     - quadrant
     - global routing, stopped
     - \-
     - \-
     - \-
     - \-
     - \-
     - 17,230 (pass without extra iterations)
     - \-
     - \-
     - \-
   * - quadrant-route-2
     - this record's commit
     - quadrant
     - GDS
     - +160.9
     - +146.4
     - +3,776
     - \-
     - 185 hold buffers before routing
     - 0
     - 0
     - 66,526
     - 9,503
   * - quadrant-signoff-2
     - this record's commit
     - quadrant
     - sign-off, FAIL
     - see record
     - see record
     - \-
     - \-
     - see record
     - \-
     - \-
     - \-
     - \-
   * - vault-route-4
     - f4c252a
     - vault
     - GDS and views (rebuild of vault-route-3)
     - +16.6 (final, extracted)
     - \-
     - +4,886.6
     - \-
     - +4.6 (FF)
     - 0
     - \-
     - 28,709
     - 4,598
   * - vault-signoff-5
     - f4c252a
     - vault
     - sign-off, PASS
     - +16.6
     - \-
     - \-
     - 0
     - +4.6 (FF)
     - \-
     - clean
     - 28,709
     - 4,598
   * - quadrant-logic-1
     - f4c252a
     - quadrant
     - crossings, equiv, rtl on the placed database of quadrant-route-3
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - quadrant-route-3
     - bb02900 (f4c252a up to the tree)
     - quadrant
     - GDS
     - +32.6 (final, extracted)
     - -78.6
     - +3,454.2
     - \-
     - -91.6 (CLK_R, final, extracted); 14.79% hold cells
     - 0
     - 0
     - 80,254
     - 10,332
   * - quadrant-route-4
     - 23d8e76 (7f61746 up to detailed routing)
     - quadrant
     - GDS
     - +117.4 (final, extracted)
     - +6.4
     - +3,540.2
     - \-
     - 0.0 (CLK_Q, final, extracted); 7.15% hold cells
     - 0
     - 0
     - 65,545
     - 9,465
   * - quadrant-signoff-4
     - 23d8e76
     - quadrant
     - sign-off
     - \-
     - +6.4
     - \-
     - \-
     - +0.011
     - \-
     - clean
     - \-
     - 9,465
   * - quadrant-signoff-5
     - 00bbb51
     - quadrant
     - sign-off
     - \-
     - +6.4
     - \-
     - \-
     - +0.011; IR 1.83%
     - \-
     - clean
     - \-
     - 9,465
   * - quadrant-route-5
     - d436a7f
     - quadrant
     - GDS
     - +102.8 (final, extracted)
     - +4.3
     - +3,548.3
     - \-
     - 0.0 (final, extracted); 7.13% hold cells
     - 0
     - 0
     - 65,595
     - 9,481
   * - quadrant-signoff-7
     - d436a7f
     - quadrant
     - sign-off
     - \-
     - +4.3
     - \-
     - \-
     - -6.1 (FF, rst_v_n input)
     - \-
     - clean
     - \-
     - 9,481
   * - vault-route-5
     - c0d16a9
     - vault
     - GDS and views, frozen RTL
     - +23.1 (final, extracted)
     - \-
     - +4,885.4
     - \-
     - +6.1
     - 0
     - \-
     - 31,910
     - 4,984
   * - vault-signoff-6
     - c0d16a9
     - vault
     - sign-off, PASS
     - +31.0
     - \-
     - \-
     - 0
     - +5.2 (FF, shift)
     - \-
     - clean
     - 22,565
     - 4,984
   * - vault-signoff-7
     - cc172c4
     - vault
     - sign-off, PASS, bench with the queue run
     - +31.0
     - \-
     - \-
     - 0
     - +5.2 (FF, shift)
     - \-
     - clean
     - 22,565
     - 4,984
   * - quadrant-route-6
     - 08fc4ff to 70b7429
     - quadrant
     - GDS and views, frozen RTL
     - +45.9 (final, extracted)
     - +8.5
     - +3,308.0
     - \-
     - +5.0 (final, extracted)
     - 0
     - 0
     - 66,194
     - 9,542
   * - quadrant-signoff-8
     - 70b7429
     - quadrant
     - sign-off, FAIL (CLK_Q port skew at FF, 50.7 ps)
     - \-
     - +8.5
     - \-
     - \-
     - +5.0 (FF)
     - \-
     - clean
     - 36,131
     - 9,542
   * - quadrant-signoff-9
     - 9d26fca
     - quadrant
     - sign-off of quadrant-route-6 with the leaf swap alone, FAIL (only the stale pending row)
     - \-
     - +13.3
     - \-
     - \-
     - +5.0 (FF)
     - \-
     - clean
     - 36,131
     - 9,542
   * - quadrant-route-7
     - 38ac16a
     - quadrant
     - quadrant-route-6 with the port round, GDS and views
     - +45.9 (final, extracted)
     - +13.3
     - +3,307.6
     - \-
     - +5.0 (final, extracted)
     - 0
     - 0
     - 66,763
     - 9,574
   * - quadrant-signoff-10
     - 7151b04
     - quadrant
     - sign-off, PASS
     - \-
     - +13.3
     - \-
     - \-
     - +5.0 (FF)
     - \-
     - clean
     - 36,131
     - 9,574
   * - vault-route-6
     - e4024c9
     - vault
     - GDS and views, port registers balanced
     - +16.5 (final, extracted)
     - \-
     - +4,885.9
     - \-
     - +4.4
     - 0
     - \-
     - 31,933
     - 4,987
   * - vault-signoff-8
     - e4024c9
     - vault
     - sign-off, PASS
     - +28.8
     - \-
     - \-
     - 0
     - +1.6 (FF, shift)
     - \-
     - clean
     - \-
     - 4,987
   * - vault-signoff-9
     - e4024c9
     - vault
     - sign-off, PASS, recorded
     - +28.8
     - \-
     - \-
     - 0
     - +1.6 (FF, shift)
     - \-
     - clean
     - \-
     - 4,987
   * - quadrant-route-8
     - e4024c9 to bce61fe
     - quadrant
     - GDS and views, clock trees aimed at R10, five routed rounds
     - +69.7 (final, extracted)
     - +6.1
     - +3,536.6
     - \-
     - +1.9 (final, extracted)
     - 0
     - 0
     - 67,244
     - 9,606
   * - quadrant-signoff-11
     - bce61fe
     - quadrant
     - sign-off, PASS
     - \-
     - +6.1
     - \-
     - \-
     - +1.9 (FF)
     - \-
     - clean
     - \-
     - 9,606
   * - quadrant-route-9
     - 3e66766
     - quadrant
     - quadrant-route-8 with a sixth round, GDS and views, no sign-off
     - +57.7 (final, extracted)
     - +6.1
     - +3,536.6
     - \-
     - +3.8 (final, extracted)
     - 0
     - 0
     - \-
     - \-
   * - quadrant-route-10
     - 8e591da
     - quadrant
     - quadrant-route-8 with the sixth and seventh rounds, GDS and views
     - +56.6 (final, extracted)
     - +6.2
     - +3,534.8
     - \-
     - +3.4 (final, extracted)
     - 0
     - 0
     - 67,631
     - 9,631
   * - quadrant-signoff-12
     - 8e591da
     - quadrant
     - sign-off, PASS, recorded
     - \-
     - +6.2
     - \-
     - \-
     - +3.4 (FF)
     - \-
     - clean
     - \-
     - 9,631
   * - quadrant-route-11
     - 3a08d24
     - quadrant
     - quadrant-route-10 with an eighth and ninth round, routing not clean, not kept
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - 627
     - \-
     - \-
   * - quadrant-route-12
     - 6acb34c
     - quadrant
     - quadrant-route-10 with rounds 8 to 11, final and views; sign-off started and stopped, not kept
     - +58.9 (final, extracted)
     - +5.3
     - +3,536.5
     - \-
     - +5.1 (final, extracted)
     - 0
     - 0
     - \-
     - \-
   * - quadrant-route-13
     - da772e4
     - quadrant
     - quadrant-route-12 with rounds 12 and 13, GDS and views, not kept
     - +58.6 (final, extracted)
     - +5.3
     - +3,536.5
     - \-
     - +5.1 (final, extracted)
     - 0
     - 0
     - 67,903
     - 9,648
   * - quadrant-signoff-13
     - da772e4
     - quadrant
     - sign-off, FAIL (clock slew at TT), recorded and not committed
     - \-
     - +5.3
     - \-
     - \-
     - +5.1 (FF)
     - \-
     - clean
     - \-
     - 9,648
   * - quadrant-route-14 trials
     - before 7027876
     - quadrant
     - eighth-round trials on quadrant-route-10: flavour passes without a bound on the mean, stopped before routing; lockup latches moved up their trees, with and without delay cells behind the vaults' outputs, routing not clean; not kept
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - 132 to 661
     - \-
     - \-
   * - quadrant-route-14
     - 7027876
     - quadrant
     - quadrant-route-10 with the eighth round (14 clock buffers to the fastest flavour, nothing routed again), GDS and views
     - +56.6 (final, extracted)
     - +6.2
     - +3,534.8
     - \-
     - +3.4 (final, extracted)
     - 0
     - 0
     - 67,631
     - 9,631
   * - quadrant-signoff-14
     - 7027876
     - quadrant
     - sign-off, PASS, recorded
     - \-
     - +6.2
     - \-
     - \-
     - +3.4 (FF)
     - \-
     - clean
     - \-
     - 9,631
   * - quadrant-route-15
     - 6247929
     - quadrant
     - quadrant-route-14 with rounds 9 to 12 (30 SRAM hang buffers on taps beside them, 269 hold cells), GDS and views
     - +57.9 (final, extracted)
     - +6.3
     - +3,535.2
     - \-
     - +4.9 (final, extracted)
     - 0
     - 0
     - 67,900
     - 9,647
   * - quadrant-signoff-15
     - 6247929
     - quadrant
     - sign-off, PASS, recorded
     - \-
     - +6.3
     - \-
     - \-
     - +4.9 (FF)
     - \-
     - clean
     - \-
     - 9,647
   * - quadrant-lines-1
     - trial, not kept
     - quadrant
     - quadrant-route-15's twelfth round with two trial rounds: lines of clock buffers to four vault pins, stopped in the second round's routing
     - \-
     - \-
     - \-
     - \-
     - \-
     - 0
     - 0 (first round)
     - \-
     - \-
   * - quadrant-route-16
     - ab8aa11
     - quadrant
     - quadrant-route-15 with rounds 13 to 16 (10 SRAM hang buffers on other taps or sizes, 97 hold cells), GDS and views
     - +58.0 (final, extracted)
     - +6.2
     - +3,535.3
     - \-
     - +5.0 (final, extracted)
     - 0
     - 0
     - 67,997
     - 9,652
   * - quadrant-signoff-16
     - ab8aa11
     - quadrant
     - sign-off of quadrant-route-16, PASS, recorded
     - \-
     - +6.2
     - \-
     - \-
     - +5.0 (FF)
     - \-
     - clean
     - \-
     - 9,652
   * - quadrant-route-17
     - ab8aa11
     - quadrant
     - quadrant-route-16 with rounds 17 to 19 (two vault hang buffers by flavour, 16 hold cells), GDS and views
     - +58.0 (final, extracted)
     - +6.2
     - +3,535.4
     - \-
     - +5.0 (final, extracted)
     - 0
     - 0
     - 68,013
     - 9,653
   * - quadrant-signoff-17
     - ab8aa11
     - quadrant
     - sign-off of quadrant-route-17, PASS, recorded
     - \-
     - +6.2
     - \-
     - \-
     - +5.0 (FF)
     - \-
     - clean
     - \-
     - 9,653
   * - vault-route-7
     - 0dd1f13
     - vault
     - GDS and views, repaired RTL
     - +4.5 (final, extracted)
     - \-
     - +4,885.4
     - \-
     - +3.4
     - 0
     - 0
     - 32,057
     - 4,991
   * - vault-signoff-10
     - 0dd1f13
     - vault
     - sign-off, PASS, recorded
     - +8.2
     - \-
     - \-
     - 0
     - +3.4 (FF)
     - \-
     - clean
     - \-
     - 4,991
   * - quadrant-route-18
     - 3876b17
     - quadrant
     - on vault-route-7, routed rounds 1 to 5, GDS and views
     - +67.2 (final, extracted)
     - +6.0
     - +3,417.6
     - \-
     - +5.0 (final, extracted)
     - 0
     - 0
     - 66,502
     - 9,574
   * - quadrant-signoff-18
     - 3876b17
     - quadrant
     - sign-off of quadrant-route-18, PASS, recorded
     - \-
     - +6.0
     - \-
     - \-
     - +5.0 (FF)
     - \-
     - clean
     - \-
     - 9,574
   * - vault-signoff-11
     - f0a9b32
     - vault
     - sign-off of vault-route-7 again, PASS, recorded
     - +8.2
     - \-
     - \-
     - 0
     - +3.4 (FF)
     - \-
     - clean
     - \-
     - 4,991
   * - quadrant-clock-1
     - f0a9b32
     - quadrant
     - trial of round 20 on quadrant-route-18, stopped before routing, not kept
     - \-
     - +6.0
     - \-
     - \-
     - -11.8 (session, before repair)
     - \-
     - \-
     - \-
     - \-
   * - quadrant-clock-2
     - f0a9b32
     - quadrant
     - trial of round 20 on quadrant-route-18, stopped before routing, not kept
     - \-
     - +6.1
     - \-
     - \-
     - -13.7 (session, before repair)
     - \-
     - \-
     - \-
     - \-
   * - quadrant-clock-3
     - f0a9b32
     - quadrant
     - trial of rounds 20 and 21 on quadrant-route-18, final and own reports, not kept
     - +28.2 (final, extracted)
     - +5.5
     - +3,417.1
     - \-
     - +2.4 (final, extracted)
     - 0
     - 0
     - \-
     - \-
   * - quadrant-route-19
     - f9dece2, 9ade8f2
     - quadrant
     - on vault-route-7, routed rounds 1 to 5 and 20 to 22, GDS and views
     - +60.9 (final, extracted)
     - +10.5
     - +3,418.9
     - \-
     - +5.0 (final, extracted)
     - 0
     - 0
     - 66,938
     - 9,600
   * - quadrant-route-20
     - 2866561
     - quadrant
     - quadrant-route-19 and routed round 23, GDS and views
     - +60.9 (final, extracted)
     - +10.5
     - +3,418.9
     - \-
     - +5.0 (final, extracted)
     - 0
     - 0
     - 66,938
     - 9,600
   * - quadrant-signoff-20
     - 2866561
     - quadrant
     - sign-off of quadrant-route-20, PASS, recorded
     - \-
     - +10.5
     - \-
     - \-
     - +5.0 (TT)
     - \-
     - clean
     - \-
     - 9,600
   * - quadrant-route-21
     - bf9a2d8
     - quadrant
     - quadrant-route-20 and routed round 24, GDS and views
     - +60.9 (final, extracted)
     - +10.5
     - +3,418.9
     - \-
     - +5.0 (final, extracted)
     - 0
     - 0
     - 66,938
     - 9,600
   * - quadrant-signoff-21
     - bf9a2d8
     - quadrant
     - sign-off of quadrant-route-21, PASS, recorded
     - \-
     - +10.5
     - \-
     - \-
     - +5.0 (TT)
     - \-
     - clean
     - \-
     - 9,600

Records:

- `vault-place-1 and vault-place-2 <vault-place.rst>`_
- `quadrant-place-1 and quadrant-place-2 <quadrant-place.rst>`_
- `vault-route-1 <vault-route.rst>`_
- `vault-signoff-1 and vault-signoff-2 <vault-signoff.rst>`_
- `quadrant-cts-1, quadrant-cts-2 and quadrant-route-1 <quadrant-cts.rst>`_
- `vault-route-2, vault-route-3, vault-signoff-3 and vault-signoff-4 <vault-closure.rst>`_
- `quadrant-route-2, quadrant-signoff-1 and quadrant-signoff-2 <quadrant-route.rst>`_
- `one-vault sequential stream <one-vault-stream.rst>`_
- `vault-route-4, vault-signoff-5, quadrant-logic-1, quadrant-route-3 and quadrant-signoff-3 <quadrant-closure.rst>`_
- `quadrant-ir-1, quadrant-report-1 and -2, quadrant-route-4, quadrant-signoff-4 and -5 <quadrant-route-4.rst>`_
- `linked reads, vault-func-1 and quadrant-func-1 <linked-reads.rst>`_
- `quadrant-route-5 and quadrant-signoff-7 <quadrant-route-5.rst>`_
- `mutants <mutants.rst>`_
- `gate-level reset_all on quadrant-route-5 <gatesim-reset-all.rst>`_
- `vault-route-5, vault-signoff-6 and -7, quadrant-route-6 and quadrant-signoff-8 <freeze-layout.rst>`_
- `the port round, quadrant-route-7, quadrant-signoff-9 and -10, and flat timing with every vault net read <port-round.rst>`_
- `the port registers balanced for review case R10: vault-route-6, vault-signoff-8 and -9, quadrant-route-8 and -9, and quadrant-signoff-11 <clock-balance.rst>`_
- `CLK_Q and R10 at SS met by a sixth routed round: quadrant-route-10, quadrant-signoff-12 and quadrant-route-11 <clock-closing.rst>`_
- `SRAM clock pins by tap and the late lockup latches: quadrant-route-12 and -13 and quadrant-signoff-13, not kept <sram-taps.rst>`_
- `CLK_V skew met by the top's latest sinks in the fastest flavour: quadrant-route-14 and quadrant-signoff-14 <latest-sinks.rst>`_
- `SRAM clock pins joined to taps beside their hang buffers: quadrant-route-15 and quadrant-signoff-15 <sram-retap.rst>`_
- `vault clock lines from the root, a trial on quadrant-route-15, not kept: quadrant-lines-1 <vault-lines.rst>`_
- `SRAM clock pins retapped again and vault pins by flavour: quadrant-route-16 and -17, quadrant-signoff-16 and -17 <sram-retap-2.rst>`_
- `both levels on the repaired vault: vault-route-7, vault-signoff-10, quadrant-route-18 and quadrant-signoff-18 <vault-repair.rst>`_
- `port budgets as flat timing counts them and clock pins on the repaired vault's layout: vault-signoff-11, quadrant-clock-1 to -3, quadrant-route-19 and -20 and quadrant-signoff-20 <clock-repair.rst>`_
- `R10 at FF by the vaults' clock feeds: quadrant-route-21 and quadrant-signoff-21 <vault-feeds.rst>`_
