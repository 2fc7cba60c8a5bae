=====================================
Mutants of the benches on 6426790
=====================================

The mutants check draws 30 mutants over all modules and 20 more in control logic, and the benches must catch
85% and 70% of them. The RTL is that of 6426790 throughout, and only the benches changed.

.. list-table::
   :header-rows: 1

   * - level
     - draw
     - first run
     - bench of 29996d7 (quadrant.mut)
     - bench of e04cc86 (q.mut2)
   * - quadrant
     - all
     - 20 of 30 (66.7%)
     - 23 of 30 (76.7%)
     - 27 of 30 (90%)
   * - quadrant
     - control
     - 15 of 20 (75%)
     - 17 of 20 (85%)
     - 19 of 20 (95%)
   * - vault
     - all
     - 27 of 30 (90%)
     - 27 of 30 (90%), not changed
     - 29 of 30 (96.7%), bench of 85c750e (vault.mut)
   * - vault
     - control
     - 15 of 20 (75%)
     - 15 of 20 (75%), not changed
     - 17 of 20 (85%), bench of 85c750e (vault.mut)

First pass
==========

Most survivors of the first run sat in vaults that no run disturbed in the way the mutant needs. The ring
run gained ECC errors, read-buffer hits and count clears in every vault and a check of the tRL each vault
reads with, the CLK_V reset run two resets with tags on slots 180 to 3, and the tag span run a pool held
nearly full. That caught 1, 8, 16, 101 and 105 and left 3, 7, 11, 13, 20, 22 and 28 in the sign-off draw.

Second pass
===========

Mutants 7, 13 and 20 had been caught by versions made by hand, but not as drawn. Each drawn mutant is one
cell of the netlist that Yosys reads, so a mutant inside a loop or a shared term acts on one copy only, and
the check simulates the netlist without the RTL's assertions.

* Mutant 7 acts on entry 1 of vault 6's miss FIFO alone, while the hand-made version changed all six
  entries. The single uncorrectable read of the ring run passed through another entry.
* Mutant 13 inverts the value written to ``vault_state_lost`` at the end of the walk, while the hand-made
  version ended the walk one slot early. The two are different faults (see the survivors below).
* Mutant 20 acts on the lowest-index search of group 15 alone (entries 120 to 127), which matters only
  with at least 125 entries held. The hand-made version changed every group and tripped the free list's own
  assertion. The tag span run held 122 writes, about 106 of them in the pool.

Mutant 103 is the select term of entry 4 in vault 4, which the valid flag shares with the corrected flag, so
the entry empties whenever the round-robin pointer rests on it. That also turns the in-place refill into an
ordinary install, which is why the hit on a refilled block still returned the right flag. Mutant 28 lets the
column acknowledge a CLK_Q flush in the cycle after its vault takes a header, but the flush request stays up
for the whole 80 ns reset, and every vault had finished its request by then.

The bench checks added in e04cc86:

.. list-table::
   :header-rows: 1

   * - run
     - stimulus and check
     - catches
   * - ring
     - Six rounds in every vault. A pair whose first half has an uncorrectable word is read, then the block
       on which the round-robin entry rests must still hit, four new blocks follow, and the pair is read
       again so that the partner is refilled in place with a new single error. Its hit must report the
       correction with no DRAM access. Each round moves the round-robin entry by one, and the twelve
       uncorrectable misses pass through every miss FIFO entry.
     - 7, 103
   * - tag_span
     - 168 writes while every vault refreshes back to back, until the link port stops taking them. At least
       144 must be held (128 pool entries and two write-buffer entries per vault), and every block is read
       back.
     - 20
   * - reset_r
     - A corrected read counted in vault 5, vaults 5 and 6 gated, a count clear to vault 5 while it sleeps,
       then a CLK_R reset that wakes both. The clear must have landed while the vault slept, so its counts
       read zero after the wake.
     - 11
   * - reset_v
     - Five and then six reads lost to a CLK_V reset while the packer holds two credits, so the walk's error
       responses wait. A second CLK_V reset follows 600 cycles later, and the credits return 600 cycles
       after that. The next walk must not answer a slot again whose answer still waits, and must answer the
       slot that the first walk was waiting at. Each lost read gets exactly one error response.
     - 97
   * - reset_q
     - Vault 3 runs with tRFC 280 and tREFI 300, so a request that it takes as a CLK_Q reset arrives outlives
       the reset. Ten CLK_Q resets 0.3 ns apart cross the edges at which the idle vault takes its first
       header, and no response or DRAM write of a request from before a reset may appear after it.
     - 28

Each new check was tried on the drawn mutant, built as the bench check builds it from the earlier run's
``mutated.v`` in a scratch folder, and each fails there. The bench's lines on the mutants:

.. code-block:: text

   7    BENCH FAIL link 18119.14 ns cycle 18101: response tag 75 (read vault 6 block 0x0829c8): tail uncorrectable 0, expected 1
   11   BENCH FAIL 9400.99 ns ECC corrected count of vault 5, cleared asleep, after a CLK_R reset: hop 6 register 0x10 reads 0x0001, expected 0x0000
   20   BENCH FAIL link 20654.67 ns cycle 20634: response tag 53 (read vault 6 block 0x090f0a): data 0x46786d32..., expected 0x7fb2ba6f...
   28   BENCH FAIL 9368.34 ns vault 3 wrote block 0x085e72 with no write pending
   97   BENCH FAIL link 18390.41 ns cycle 18372: response tag 438: tag not outstanding
   103  BENCH FAIL 18741.76 ns vault 4 lost block 0x086443 from the read buffer before its entry was replaced

On the unchanged RTL every run passes (q.bench, ``signoff run signoff/quadrant.toml --only
lock,design,bench -j 2``):

.. code-block:: text

   PASS  bench        15 of 15 items passed, 490 s

The ten runs take 13.5 s of simulation together (``rtl_simulation_s``), against 8.7 s before and the bench
limit of 25 s, on a machine shared with a layout run. The new stimulus adds about 15 us of simulated time.
The sign-off rerun (q.mut, ``signoff run signoff/quadrant.toml --only lock,design,bench,mutants -j 2``)
read:

.. code-block:: text

   FAIL  mutants      2 of 3 items passed, 1848 s
           fail pending/all: nothing fails under the pending row quadrant:mutants:all: remove the row
   all      pass 90 % (at least 85), 27 of 30 caught
   control  pass 95 % (at least 70), 19 of 20 caught

With the pending row removed, the second rerun (q.mut2, the same command on 6580714) passed:

.. code-block:: text

   PASS  bench        15 of 15 items passed, 1082 s
   PASS  mutants      2 of 2 items passed, 1877 s
   all      pass 90 % (at least 85), 27 of 30 caught (0 others proved equivalent)
   control  pass 95 % (at least 70), 19 of 20 caught (0 others proved equivalent)

Survivors
=========

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - verdict
   * - quadrant 3
     - read enable delay of entry 5 read from entry 7 in vault 6
     - stays: with tRL at most 16 and one RDA every four cycles, at most five read windows are open, so entry
       5 is never used
   * - quadrant 13
     - ``vault_state_lost`` left set at the end of the walk
     - stays, equivalent: the flag is read only in the recovery states, and the only ways out of RUN (a drop
       of ``all_running``, which sets it, and the CLK_Q reset, which clears it) write it before it is read
       again
   * - quadrant 22
     - column 7's pending CLK_V reset cleared without the acknowledge
     - stays: it differs only in a cycle in which CLK_V is out of reset and sees the flush request without its
       acknowledge. While CLK_V is in reset the acknowledge follows the request by one cycle, and the request
       reaches CLK_V through two CLK_Q and two CLK_V flops within about eight CLK_V cycles of the reset's
       start, so only a CLK_V reset shorter than about ten cycles shows it. The specification's minimum is 64
   * - quadrant 107
     - one tFAW timer of vault 1 wraps instead of stopping at zero
     - stays: it only delays ACTs, and at tFAW 10 with one ACT every four cycles the other timers keep the rate
   * - vault 13
     - bit 45 of the header stuck at 1 in the read decode
     - stays: commands 1 and 2 decode the same, and 0 and 3 never reach a vault
   * - vault 14, 18, 98, 101
     - picks, age and link bits of the request queue
     - caught by the vault's queue run (see below)
   * - vault 95, 99, 111
     - an age bit of the request queue, and the count clear handshake
     - stay, argued below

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

The repaired sleep and read buffer
==================================

vault-signoff-10 drew on the RTL of 0dd1f13, in which the queue's hold reads the scheduler's ``waking_q`` through
the wake and the read buffer keeps a locked entry's corrected flag:

.. code-block:: text

   all      pass 96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent)
   control  pass 85 % (at least 70), 17 of 20 caught (1 others proved equivalent)
   13,all,survived      u_queue.req_header[45] stuck at 1 in 'req_header[45:44] != REQUEST_WRITE'
   95,control,survived  u_queue.stage_insert stuck at 1 in 'stage_insert && insert_entry_q[i]'
   99,control,survived  u_ring_node.u_clear.acknowledge_synced stuck at 0 in 'request | acknowledge_synced'
   103,control,survived u_scheduler.waking_q inverted in 'if (issue_exit) begin'
   109,control,equivalent 'read_delay_q[k] != 6'd0' stuck at 1

Survivors 13, 95 and 99 are the mutants argued above. Mutant 103 is new and equivalent. It inverts the value
that ``waking_q`` keeps while the scheduler stays in self-refresh, so the register toggles there, and SRX
still sets it. Its only reader is the queue's hold, which is already high in self-refresh by the state alone,
so the altered value is never seen. The draw no longer holds mutant 111.

Not run
=======

Coverage and the gate-level runs were not run on either new bench, so the added stimulus has no coverage or netlist figure yet. The proofs of the sign-off check did not
decide 13 or 22 ("the design is too large"), so both rest on the arguments above.
