===========================================
Linked reads and the one-vault stream
===========================================

The quadrant bench's ``test=one_vault`` run read 0.449 response FLITs per CLK_Q cycle against its floor of
0.54, because the second read of each sequential pair waited for its partner's fill and then took a third
slot of the request port's pace to look the read buffer up again (one-vault-stream.rst). The specification
now links that read at its partner's RDA: the fill answers it from the next miss FIFO entry, and the pair
costs two slots, one ACT and one RDA ("Linked reads" in the specification's vault ordering section). The
vault bench gained directed checks of linked pairs before the RTL was changed (daa6551): both halves, the
same block, a write between the two reads, double and single errors in either block, a nearly full miss
FIFO, a read taken after its partner's RDA, and a sequential-stream rate of at most 8.5 CLK_V cycles a pair
with one ACT and one RDA each.

The first RTL (27bdcf1) links only when two miss FIFO entries are free and raised the stream to 0.519. A
linked pair holds two entries, so five entries kept only two pairs in flight. The specification's first
figure for the stream (0.62 to 0.69) had counted entry-cycles as if five entries served any mix, and was
derived again. Two changes followed in 6426790: six entries, and a response that starts in a cycle no
longer counts as waiting for the port, which the specification's rule already allowed and the RTL had not.

.. list-table::
   :header-rows: 1

   * - RTL
     - one_vault, FLITs per CLK_Q cycle
     - vault bench
     - quadrant bench
   * - before linking (quadrant-signoff-5's RTL)
     - 0.449
     - 9 of 9 runs
     - one_vault fails
   * - linked reads, five entries (27bdcf1)
     - 0.519
     - 12 of 13 items on the bench before daa6551, whose ECC run counted a second DRAM read that a linked read no longer makes; not run with daa6551
     - one_vault fails
   * - six entries alone (a scratch copy, not committed)
     - 0.536
     - 13 of 13 items
     - one_vault fails
   * - six entries, no hold in the cycle a response starts (6426790)
     - 0.595
     - 13 of 13 items
     - 16 of 16 items

The Murphi pipeline model links the same way and checks the linked read's data. ``make model`` passed at
27bdcf1 (vault_pipeline 2,430,692 states in 137 s, vault_messages 5,766,732 states in 77 s). The model's
queue has two entries, so a write between two reads of a pair cannot arise there and is left to the bench.

quadrant-func-1 and vault-func-1 are ``signoff run --only lock,design,bench,coverage,mutants`` on 6426790:

.. code-block:: text

   vault     PASS bench 13 of 13   PASS coverage lines 99.3% branches 98.8%   PASS mutants 90% (27 of 30), control 75% (15 of 20)
   quadrant  bench 15 of 16 (only the stale one_vault pending row)   coverage lines 99.3% branches 98.9% (only the stale row)
             FAIL mutants 66.7% (20 of 30, at least 85), control 75% (15 of 20)
   figures:  bench_hit_latency_cycles=6 bench_burst_bytes_per_cycle=16 bench_rsp_flits_per_cycle=2
             bench_one_vault_flits_per_cycle=0.595

This was the quadrant's first mutants run, since it needs every bench run to pass. Its survivors are listed
in ``signoff/pending`` and get better tests. Synthesis of the vault at 27bdcf1 gave 23,404 cells and
3,641.6 um2 against 21,575 and 3,458.3 before. Neither level has been placed and routed on this RTL yet; the
vault's sign-off (vault-signoff-5) and every quadrant layout run so far are on the RTL before linking.
