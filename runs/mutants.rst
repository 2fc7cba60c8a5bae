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
     - 29 of 30 (96.7%)
   * - vault
     - control
     - 15 of 20 (75%)
     - 17 of 20 (85%)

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
   * - vault 14
     - the look-up again pick takes entry 5 whatever lower entry is ready
     - caught by queue: a waiting read is never answered
   * - vault 18
     - entry 11 is never linked
     - caught by queue: a linked pair in entries 10 and 11 takes two RDAs
   * - vault 95
     - the age bit of entries 3 and 5 is written whenever entry 3 is the next free entry
     - stays: equivalent, see below
   * - vault 98
     - the pair bit of entries 0 and 15 follows the lookup stage
     - caught by queue: a read in entry 0 returns data from before the write in entry 15
   * - vault 99
     - the count clear source is not busy while its acknowledge is still high
     - stays: changes no specified outcome, see below
   * - vault 101
     - a hit of the head's pair loads the link choice as for a miss
     - caught by queue: the second read of a linked pair takes its own RDA
   * - vault 111
     - the held clear bit is written in every cycle but a start
     - stays: equivalent, see below

Vault survivors
===============

The vault bench has a new run, ``+test=queue``, written from the queue, linked read and waiting read rules
of the specification. It adds four sweeps. Each one was tried against the drawn mutant, built as the bench
check builds it from that check's ``mutated.v`` of the frozen RTL and selected with ``+signoff_mutant``, and
all ten runs pass on the unchanged RTL.

Two waiting reads ready together (14)
  Two pairs each get a read, then a write to the first block while the pool is held, then a read of the
  partner, which waits behind both. Each fill installs only the partner. When the pool is released the two
  writes leave two cycles apart, and a new read is taken at a swept delay after the first write's ACT. At one
  delay the new read takes the request port's turn, so both waiting reads are ready at the next one. The
  queue must serve them one at a time, and every request must be answered. The mutant looks up one of them
  and drops the other, which the bench reports as ``ctl_empty high with 1 requests held``.

Linked reads in every queue entry (18)
  Up to 13 writes to other pairs wait for pool data, so that a linked pair, behind a read of another row in
  its bank, sits in each pair of entries in turn. The second block has a double error and is never
  installed, so a read that is not linked needs an RDA of its own. The bench checks one RDA for the pair
  and the linked response right after the first. The mutant fails at ``linked behind 9 writes: 2 RDA for a
  linked pair``.

A hit beside a linked pair's RDA (101)
  The block has a double error, so only its partner is held. A read of the block waits behind another row
  of its bank, a second read of the block is queued to be linked, and a read of the partner is taken at a
  swept delay. That hit must not displace the linked read. The mutant loads the link choice with the free
  entry that the hit would have taken, so the linked read looks up again and takes its own RDA
  (``hit 25 cycles after a miss of its partner: 2 RDA for the pair``).

Entry pairs with another pair in the lookup (98)
  The existing sweep places a write and a younger read of one block in every pair of entries. The new run
  repeats it with a read of another pair taken after the read, so the lookup stage holds another pair while
  the two wait. Without that read the drawn mutant passes the sweep, and with it the read in entry 0 returns
  the data from before the write in entry 15. The linked read sweep also catches this mutant, because the
  false pair bit ties the read in entry 15 to a held write in entry 0.

Three survivors are argued rather than tested.

Mutant 95 is equivalent. The mutated condition writes the age bit of entries 3 and 5 in any cycle in which
entry 3 is the chosen free entry. That entry is free in the same cycle, and it becomes valid only through an
insert, which writes the same bit to the same value. Every use of the bit (dependency, activate pick, link
and pool fetch) is masked by the valid bit of entry 3, and a new entry is blocked in its first cycle, so the
altered value is never read.

Mutant 111 is equivalent. The clear data is the constant 1. The mutant writes it in every CLK_R cycle
without a start, which includes the first reset cycle, and keeps it in a start cycle. The unmutated handshake
writes it at the first start. Count clear needs a pending request, which exists only after a start, and from
then on both hold 1.

Mutant 99 changes no specified outcome. With the acknowledge left out of busy, the clear source can start a
second clear in the two CLK_R cycles while the first acknowledge is still high, and that request is ended by
the stale acknowledge after one CLK_R cycle. The CLK_V side drops its acknowledge within about 4 ns of the
request falling and sees the new request within 3 ns, far inside the 10 ns of the request, and
``ctl_clock_request`` holds the gate open across it, so every clear is still delivered. A clear that the
mutant loses to a CLK_V reset would have landed on counts that the reset has already cleared, before the
restart sequence lets any read in. What
remains visible is ``ctl_clock_request`` falling two CLK_R cycles earlier after a clear, and a count read
within 16 CLK_R cycles of a second clear that may show the count from before it. The document "MENTON-VC
interface" (Register ring and Vault ports) bounds both only by a clear being seen within 16 cycles and by
the clock running while a clear is on its way, which the mutant meets. Survivor 13 stays as argued above.

The vault rerun is ``signoff run signoff/vault.toml --only lock,design,bench,mutants -j 2`` (vault.mut), on
the same draw:

.. code-block:: text

   before  all      90 % (at least 85), 27 of 30 caught (0 others proved equivalent)
   before  control  75 % (at least 70), 15 of 20 caught (2 others proved equivalent)
   PASS  bench        14 of 14 items passed, 230 s
   PASS  mutants      2 of 2 items passed, 462 s
   all      pass 96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent)
   control  pass 85 % (at least 70), 17 of 20 caught (2 others proved equivalent)

The ten vault runs take 3.9 s of simulation together (``rtl_simulation_s``), of which the queue run takes
about 0.6 s. Survivors 13, 95, 99 and 111 remain.

Not run
=======

Coverage and the gate-level runs were not run on either new bench, so the added runs have no coverage or
netlist figure yet. Quadrant mutants 7, 13 and 20 were caught by their hand-made versions but not as drawn,
and the difference was not examined.
