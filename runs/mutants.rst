=====================================
Mutants of the benches on 6426790
=====================================

The mutants check draws 30 mutants over all modules and 20 more in control logic, and the benches must catch
85% and 70% of them. On the RTL of 6426790 the vault passed and the quadrant did not:

.. code-block:: text

   quadrant  all      66.667 % (at least 85), 20 of 30 caught
   quadrant  control  75 % (at least 70), 15 of 20 caught
   vault     all      90 % (at least 85), 27 of 30 caught
   vault     control  75 % (at least 70), 15 of 20 caught (2 others proved equivalent)

Most quadrant survivors sat in vaults that no run disturbed in the way the mutant needs. ECC errors were
injected only into vaults 1, 4, 5 and 7, only one vault's counts were cleared, no run read a buffered block
that had been corrected at its fill, and no run checked the tRL that each vault reads with after the ring
has programmed it.

The quadrant bench was changed, not the design or the draw. The ring run now injects, in every vault, a
single error into the partner of a fresh block, reads the block and then the partner as a read-buffer hit,
and adds one corrected and one uncorrectable read. It checks both counts of every vault (the hit must not
count again), clears every vault through one register or the other, and checks that counting restarts from
zero. The workload run checks that every vault reads with the programmed tRL, and the ring run checks tRL 7
on vault 1 after it is written. The CLK_V reset run adds two CLK_V resets with outstanding tags on slots 180
to 3 and the credits held. The tag span run holds at least 112 writes in the pool while every vault refreshes
back to back, and reads them all back.

Each new check was tried against the mutant made by hand on a scratch copy of the RTL, built as the bench
check builds it, and every run of that build passed on the unchanged RTL. The sign-off rerun is
``signoff run signoff/quadrant.toml --only lock,design,bench,mutants -j 2`` (quadrant.mut), with two jobs
because a scratch build shared the machine:

.. code-block:: text

   PASS  bench        15 of 15 items passed, 432 s
   all      fail 76.667 % (at least 85), 23 of 30 caught
   control  pass 85 % (at least 70), 17 of 20 caught

.. list-table::
   :header-rows: 1

   * - level
     - draw
     - before
     - after
   * - quadrant
     - all
     - 20 of 30 (66.7%)
     - 23 of 30 (76.7%)
   * - quadrant
     - control
     - 15 of 20 (75%)
     - 17 of 20 (85%)
   * - vault
     - all
     - 27 of 30 (90%)
     - not rerun
   * - vault
     - control
     - 15 of 20 (75%)
     - not rerun

Survivors
=========

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - verdict
   * - quadrant 1
     - overall parity of a word stuck at 0 in vault 6
     - caught by ring: a single error is flagged uncorrectable
   * - quadrant 3
     - read enable delay of entry 5 read from entry 7 in vault 6
     - stays: with tRL at most 16 and one RDA every four cycles, at most five read windows are open, so entry
       5 is never used
   * - quadrant 7
     - uncorrectable flag of a miss FIFO entry's second half stuck at 0 in vault 6
     - survives: the hand-made version fails ring, the drawn mutant does not, and the cause is not yet found
   * - quadrant 8
     - corrected flag of a read-buffer hit stuck at 0 in vault 1
     - caught by ring: the hit on a corrected partner lacks tail bit 0
   * - quadrant 11
     - column 5's clock request synchronizer stuck at 0
     - survives: a copy or clear for a sleeping vault then lands when it wakes, and the ring registers read
       the same; a check of tXS after a copy into a sleeping vault broke the wake-up timing of the gating run
       and was withdrawn
   * - quadrant 13
     - tag table walk ends at slot 254
     - survives: the hand-made version hangs reset_v, the drawn mutant does not, and the cause is not yet found
   * - quadrant 16
     - vault 0's count clear handshake always busy
     - caught by ring: counts of vault 0 after the clear
   * - quadrant 20
     - bit 2 of a free-list group's lowest index stuck at 0
     - survives: the hand-made version (every group) trips the free list's own assertion, which the drawn
       mutant lacks, and the data check after the full pool did not fail
   * - quadrant 22
     - column 7's pending CLK_V reset cleared without the acknowledge
     - survives: differs only when a CLK_V reset ends in the cycle that the flush request reaches CLK_V
   * - quadrant 28
     - vault 3 reports empty in the cycle after an accept
     - survives: differs for one cycle, seen only by a CLK_Q reset whose admission check samples that cycle
   * - quadrant 97
     - slot 182 keeps its at-vault flag after the walk answers it
     - survives: needs a second walk to pass slot 182 before its error response is sent; the new reset step
       does not reach that order
   * - quadrant 101
     - vault 0's snapshot acknowledge synchronizer held in reset
     - caught by ring: vault 0's counts stay at zero
   * - quadrant 103
     - vault 4's corrected flag not taken at an install commit
     - survives: the ring run's hit on vault 4 still returns the right flag
   * - quadrant 105
     - vault 4's timing update request synchronizer stuck at 0
     - caught by workload: vault 4 reads with tRL 16, 6 programmed
   * - quadrant 107
     - one tFAW timer of vault 1 wraps instead of stopping at zero
     - stays: it only delays ACTs, and at tFAW 10 with one ACT every four cycles the other timers keep the rate
   * - vault 13
     - bit 45 of the header stuck at 1 in the read decode
     - stays: commands 1 and 2 decode the same, and 0 and 3 never reach a vault
   * - vault 14, 18, 95, 98, 101
     - picks and age bits of the request queue
     - not examined in this pass
   * - vault 99, 111
     - busy and held data of the count clear handshake
     - not examined in this pass; two clears closer than the ring's own frame spacing would be needed

Not run
=======

The vault bench was not changed and its mutants were not rerun. Coverage and the gate-level runs were not
run on the new bench, so the added runs have no coverage or netlist figure yet. Mutants 7, 13 and 20 were
caught by their hand-made versions but not as drawn, and the difference was not examined.
