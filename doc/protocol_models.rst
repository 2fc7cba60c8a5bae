Protocol models
===============

The ordering between the vault's request queue, its read buffer and its
in-flight fills, and the flush rules for one-side resets, are checked with two
Murphi models before the queue and read-buffer RTL is written. Both are checked
with Rumur (Debian package ``rumur``, v2025.02.02). The message model,
``model/vault_messages.m``, follows requests, fills, writes, invalidations,
responses and resets as messages between the distributor, the vault columns and
the packer. The pipeline model, ``model/vault_pipeline.m``, follows the vault's
request queue, read buffer, fill table and write buffer one CLK_V cycle at a
time.

``make model`` generates each verifier, compiles it with ``cc -O2 -mcx16``
(``-lpthread``), runs it on four threads and fails if either model reports an
error, misses a cover or runs longer than 300 s. The verifiers and their logs
are written to ``build/model``.

Checks
------

Both models check the same four properties, each in the form that suits its
level.

.. list-table::
   :header-rows: 1
   :widths: 15 40 45

   * - property
     - message model
     - pipeline model
   * - data
     - A read returns the value of the last write accepted before it. A buffered
       copy carries a stale bit, set when a write reaches the DRAM while the copy
       is valid, and a hit on a stale copy is an error.
     - A ghost memory holds the last write accepted to each block. Every read
       response (hit, fill, linked read, or hit after a fill wait) is compared with the value
       that the ghost memory held when the read was accepted. Every valid buffer
       entry must equal the ghost memory at all times.
   * - order
     - The packer grants the oldest eligible tag first, and every pair of live
       tags is ordered by the wrap-around compare.
     - No RDA passes an older write to either half of its pair, no WRA passes
       an older write to its pair, and no RDA is issued for a block that the
       read buffer holds.
   * - ownership
     - A tag is issued only when no live request holds it and is answered
       exactly once. A pool entry is allocated only when free, read only by the
       write that owns it, freed once, and free when the free list restarts.
       A header is never taken from an empty FIFO slot, and no request is left
       behind a closed clock gate.
     - A pool entry is held by exactly one write until its data is fetched, the
       write buffer never holds more than two writes, and the read buffer holds
       at most one entry per block.
   * - deadlock
     - The environment can stop at any state (no requests, resets or enable
       changes). From then on every path must end with no live tag and the
       link ready. Each step then moves monotonically, so a state that cannot
       move is reported by Rumur's deadlock check.
     - The request port can stop at any state, and the vault then runs a
       work-conserving schedule (oldest ready request, pool fetch whenever there
       is room) with ECC faults still free. A cycle that leaves the state
       unchanged is reported by the deadlock check. No request moves backwards
       without a fill, which retires a request, so the schedule cannot cycle.

Covers in each model report an error if a named case is never reached, so a
change that makes a case unreachable also fails ``make model``.

Message model
-------------

The model has two vault columns and the CLK_Q logic that serves them. A
request is admitted by the distributor, which enters its tag in the tag table,
allocates a pool entry for a write, reserves staging room and pushes a header
into the column's header FIFO. The header's write pointer reaches the vault
through a synchronizer step of its own. The vault takes headers in order and
serves them in order: a read hits the read buffer or issues a fill, and the
fill installs the block unless a write was accepted while it was in flight or
was queued behind it. A write invalidates the buffer when it is accepted, and
reads its pool entry, writes the DRAM and returns the pool index when it is
served. Responses go through the staging FIFO into the packer's candidate
buffer, and the packer grants the oldest eligible tag among the candidate
buffers and the distributor's error responses.

The environment issues link requests, toggles the enable of vault 0, and
asserts CLK_Q or CLK_V reset in any state, alone or one after the other. A reset
is a single step that clears its own domain. Each flush is a request and one
acknowledge, and both sides of the crossing are cleared in the step that
completes it. While a flush is pending the gate of that column is held open.
Software can disable only vault 0, so vault 1 always carries traffic.

.. list-table:: Message model sizes
   :header-rows: 1

   * - item
     - model
     - design
   * - tags
     - 2 bits (4 values), table of 2 slots indexed by tag[0]
     - 9 bits, table of 256 slots indexed by tag[7:0]
   * - wrap-around compare
     - a older than b when (b - a) mod 4 = 1
     - (b - a) mod 512 in 1..255
   * - vault columns
     - 2, one DRAM block each
     - 8
   * - header FIFO
     - 1 slot, 1-bit pointers with wrap bit
     - 32 entries
   * - vault queue
     - 2 requests, served in order
     - 16 entries
   * - read buffer
     - 1 entry
     - ``READ_BUFFER_ENTRIES``
   * - staging reservation
     - 2 responses per column
     - 128 FLITs per column
   * - candidate buffer
     - 1 whole response
     - one response plus refill
   * - write pool
     - 2 entries
     - 128 entries

The tag table keeps the design's structure at the smallest width: half as many
slots as tag values, indexed by the low tag bits, with a compare over half the
range. At 3-bit tags with a 4-slot table the model did not finish in 300 s
(19.5 million states explored, 1.3 million still queued).

The model covers these cases of the design review:

- R1: tags are admitted only when their table slot is free, and the wrap-around
  compare must order every pair of live tags while one vault holds a tag and
  the other vault and the error path retire later ones.
- R6: CLK_Q reset with writes holding pool entries in a vault, CLK_V reset with a
  complete response in a candidate buffer and other tags outstanding, and a
  second CLK_Q reset before the first flush has completed.
- S1 (a write accepted during a fill), in the in-order vault.
- S2: the header FIFO pointers are cleared only when the flush completes, and
  a header is never taken from an empty slot.
- S4: a CLK_Q reset while vault 0 is gated.
- S5: a request admitted while vault 0 is being disabled.

Pipeline model
--------------

The model holds one vault with one bank and two 64 B pairs (four blocks). Each
rule firing is one CLK_V cycle in which the request port may accept one read
or write, the scheduler may issue one request, the pool may grant one fetch, and
a returning fill may bring back uncorrectable halves. Every decision in a cycle
reads the registered state, in this order:

#. Reads released by a fill in the previous cycle look up the buffer. A hit is
   answered. A miss is queued again as an ordinary DRAM read.
#. The scheduler issues one eligible request. An RDA captures both halves of
   the pair from the DRAM and marks each half that has a write pending (queued,
   waiting for pool data or holding data) to be dropped. The waiting read of
   the pair with the lowest index is linked to the RDA and leaves the queue with
   it when the issuing read is its only older request to the pair. A WRA writes
   the DRAM in command order.
#. A returning fill answers its read and its linked read, installs each half that is neither marked
   nor uncorrectable, and releases every queued read of its pair to look up
   the buffer in the next cycle.
#. Pool data arrives, and the pool may grant the oldest write that needs data
   while the write buffer has room.
#. An accepted read is looked up. A hit is answered at once, and a miss is
   queued, or released at once if its pair's fill returns in this cycle. A read
   that misses while an older read of its pair is queued or in flight waits. An
   accepted write invalidates both halves of its pair in the buffer, after this
   cycle's install, and marks its half of an in-flight fill of the pair.

A read is eligible for an RDA when it is queued and not waiting, no older write
to its pair is in the queue, and the bank is idle. A write is eligible for a WRA when its data
is in the write buffer, no older write to its pair is in the queue, no older read
of the same block is in the queue, and the bank is idle. These are the only
stalls. The scheduler picks any eligible request or none, so every issue order
that the rules allow is explored.

.. list-table:: Pipeline model sizes
   :header-rows: 1

   * - item
     - model
     - design
   * - banks, pairs
     - 1 bank, 2 pairs (4 blocks)
     - 16 banks
   * - request queue
     - 2 entries in age order
     - 16 entries
   * - read buffer
     - 2 entries, round-robin
     - ``READ_BUFFER_ENTRIES``
   * - fills in flight
     - 1 (the bank is busy until the fill returns)
     - one per bank
   * - data
     - 2 bits per block, as a symmetric set of four values
     - 256 bits
   * - pool
     - 2 entries, latency 2 cycles after the grant, grant may stall
     - 128 entries, latency 4
   * - write buffer
     - 2 entries
     - 2 entries
   * - read latency
     - 2 cycles from RDA to fill return
     - tRL + 4 and the PHY delay
   * - bank busy after WRA
     - 1 cycle
     - tWL, tWR, tRP
   * - read spacing
     - one read every 3 cycles
     - one read every 3 cycles

The pairs and the data values are Rumur scalarsets, so symmetric states are
stored once. With a 3-entry queue the model did not finish in 300 s (see the
results below).

The model covers these cases:

- R3: a read issued ahead of a younger write to its pair, which is still
  waiting for pool data, must drop the written half.
- R5: a second read of a pair whose fill is in flight waits for it and is
  answered from the buffer. No RDA is issued for a buffered block.
- S1: a write accepted while the fill of its pair is in flight drops its half
  from the install.
- Linked reads of the same block and of the other half, and a write to the
  pair accepted during a linked fill. A linked read must return the value of
  its own block.
- S3: a read waiting for a fill whose block was not installed (uncorrectable,
  or dropped for a later write) is issued again as an ordinary DRAM read and
  answered.

Results
-------

Measured with ``make model THREADS=2``. Run times vary by about 10% with
the load on the machine, and compiling both verifiers adds about 20 s.

.. list-table::
   :header-rows: 1

   * - model
     - states
     - rules fired
     - run time
     - result
   * - ``vault_messages``
     - 5,766,732
     - 31,813,848
     - 77 s
     - no error, every cover hit
   * - ``vault_pipeline``
     - 2,430,692
     - 19,259,376
     - 137 s
     - no error, every cover hit

Counterexamples
---------------

Each counterexample below is given as the requests that a bench replays, with
what the bench must check. Pairs are named A and B, and A0 and A1 are the two
halves of pair A (column[0] = 0 and 1 of the same row and bank). The rule
removed or changed for each deliberate run is restored in the models.

Found while building
~~~~~~~~~~~~~~~~~~~~

**Write passes an older read of the same block.** With only the stalls of the
first version of the ordering rules (a read waits for older writes to its pair,
writes to a pair stay in order), the pipeline model failed with "read returns
stale data". R(A1) was queued, W(A1) was accepted in the next cycle, its pool
data arrived, and the scheduler issued the WRA before the older read's RDA. The
read then returned the new data. The rule now also holds a write while an older
read of the same block is queued or waiting for a fill.

Bench: hold the bank busy (an earlier burst to the same bank or a refresh), send
R(A1) and then W(A1) back to back with pool data available at once, and check
that the read returns the data from before the write.

**Flush acknowledge sampled ahead of ctl_empty.** A variant of the message
model in which the column acknowledges a CLK_Q flush as soon as its header read
side has stopped, and the distributor reads ``ctl_empty`` through a
synchronizer of its own, failed with "staging reservation covers the vault". A
write was admitted to vault 1, the vault took its header, CLK_Q was reset, and
the flush completed while the distributor still saw ``ctl_empty`` from before
the header was taken. With that invariant removed, the same variant later
overflowed the reservation count when the old write's response reached the
packer after the restart. The column now acknowledges only once its read side
has stopped and the vault holds no request.

Bench (quadrant): send a write to vault 1 and assert ``rst_q_n`` within a few
CLK_V cycles of the header push, so that the vault takes the header just before
it sees the flush. Check that no response appears on the link after the reset,
that ``link_req_ready`` returns, and that new writes to the same pool indices
keep their data.

Deliberate
~~~~~~~~~~

These runs remove one protective rule each, to show that the models can fail.

.. list-table::
   :header-rows: 1
   :widths: 12 22 26 40

   * - model
     - rule removed
     - failure reported
     - bench sequence
   * - pipeline
     - the install ignores writes accepted during the fill
     - invariant "buffer holds the last accepted data"
     - R(A0) issues its RDA. W(A1) is accepted in the next cycle, while the
       fill is in flight. After W completes, R(A1) must return W's data (S1).
   * - pipeline
     - the drop marks at RDA issue ignore pending writes
     - invariant "buffer holds the last accepted data"
     - R(A0) is accepted, W(A0) is accepted and held waiting for pool data
       (``pool_req_ready`` low), R(A0) issues and its fill returns. After W
       completes, R(A0) must return W's data. Repeat with W(A1) and a later
       R(A1), the form given for R3.
   * - pipeline
     - a waiting read that misses is not issued again
     - deadlock
     - R(A0) issues. A second R(A0), accepted as the fill returns, waits for
       it. The fill returns A0 with a double-bit error. Repeat with R(A1) and
       an uncorrectable A1, and with W(A1) accepted during the fill. Every tag
       must be answered (S3).
   * - pipeline
     - queued reads are not released by a returning fill of their pair
     - "second fetch of a buffered block"
     - R(A0), then a second read of A0 (the form found) or of A1 three cycles
       later while A0's fill is in flight. Count one ACT for the pair on the
       DFI and check that the second read is answered as a hit (R5).
   * - pipeline
     - a read may issue past an older write to its pair
     - "read passes an older write to its pair"
     - W(A0) then R(A0), with W's pool data delayed. R must return W's data.
   * - messages
     - admission limited by the count of live tags instead of a free table
       slot
     - invariant "live tags ordered by the wrap-around compare"
     - Tag 0 writes to vault 1 and stays there. Vault 0 is disabled. Tags 1
       and 2 are refused with error responses, and tag 2 becomes live with tag
       0. At full size: stall one vault (refresh and a full queue) while other
       traffic passes 512 tags, and check the link order and that the link
       port waits at the tag 256 later (R1).
   * - messages
     - a CLK_V flush answers every outstanding tag with an error, including a
       complete response in a candidate buffer
     - "tag answered twice"
     - A read to vault 1 completes and waits in the candidate buffer with the
       link credits at zero. ``rst_v_n`` is asserted. The tag must be answered
       once, with its data (R6).
   * - messages
     - a CLK_Q reset clears the header FIFO write pointer by itself
     - "pool entry read by a write that does not own it"
     - A write to vault 1 completes, leaving its header FIFO empty with
       non-zero pointers. ``rst_q_n`` is asserted. No WRA may appear on that
       vault's DFI after the reset, and later data must be intact (S2).
   * - messages
     - the gate is not forced open while a flush is pending
     - "request stranded behind a closed gate"
     - Reads to vaults 0 and 1 are admitted, vault 0 is disabled and CLK_Q is
       reset. Vault 0 enters self-refresh before its header pointer arrives
       and its gate closes during the flush. At full size: with vault 5
       gated, assert ``rst_q_n`` and check that ``link_req_ready`` returns
       without enabling vault 5 (S4).
   * - messages
     - the sleep request follows the enable bit at once, and requests are
       admitted until the gate closes
     - "request stranded behind a closed gate"
     - Clear the enable bit of vault 0 and send a read to it in the same
       cycle. The vault enters self-refresh before the header pointer reaches
       it. The read must be answered, with data or a disabled error (S5).
   * - messages
     - the install in the vault ignores a write accepted during the fill
     - "read returns data older than the last accepted write"
     - R(A0) issues. W(A0) is taken during the fill. After W completes,
       R(A0) must return W's data.

A further variant, in which the staging write side keeps writing during a
CLK_Q flush, passed. Because the acknowledge waits for an empty vault and the
flush clears the staging FIFO, dropping responses is not needed for
correctness.

Decisions
---------

The ordering and reset rules leave these points open. The models settle them as
follows, and the RTL must match.

- A write is not issued while an older read of the same block is queued or
  waiting for a fill. Reads of the same block still go in any order.
- A read is waiting when it misses while an older read of its pair is queued
  or in flight. A waiting read is not issued before it looks up again.
- The wait for an in-flight fill applies to every queued read of the pair,
  including one accepted before the fill was issued. When the fill returns,
  all of them look up the buffer in the next cycle, and those that miss are
  queued again. A queued read is therefore never fetched again while its block
  is buffered.
- A read released by a fill may be answered from the buffer while an older
  write to the other half of its pair is still pending. The ordering rule
  applies to DRAM reads, and the install rule keeps the written half out of
  the buffer.
- An install of a block that is already buffered overwrites that entry, so the
  buffer holds at most one entry per block. Otherwise the round-robin entry is
  replaced.
- A write accepted in the cycle of an install clears the halves that the
  install writes, and a write accepted in the cycle of an RDA counts as
  accepted after the RDA.
- Pool data is requested for the oldest write that needs it, whenever the write
  buffer has room.
- The column acknowledges a CLK_Q flush only when its header read side has
  stopped and its vault holds no request, so the acknowledge carries
  ``ctl_empty``.
- The freed-index FIFO is not read while the free list waits to restart, and it
  is cleared when the free list restarts after the last flush.
- After a CLK_V reset, the distributor decides which tags get error responses
  only once the staging read side of that column has stopped. A complete
  response already in a candidate buffer is sent, and every other outstanding
  tag of that vault gets one error response.
- A vault enters self-refresh only when its queue is empty and no header is
  visible to it, and its gate closes only while the sleep request is still
  asserted. A vault that enters self-refresh on a sleep request that has
  already been withdrawn, with a header still in the pointer synchronizer,
  therefore leaves self-refresh again and takes the header.

Left out
--------

The pipeline model has a 2-entry queue. With a 3-entry queue it did not finish
in 300 s (12.8 million states explored, 2.0 million still queued). It has one bank, so at most one fill is in flight, and its latencies
are shortened. It leaves out the response port and formatter (hit latency and
the miss FIFO reservation, R4, with the two entries of a linked RDA), refresh,
DRAM timing, correctable errors, tags, and resets. With two queue entries no
request can stand between a read and its waiting read, so the rule that a write
between them prevents the link is left to the bench.

The message model serves each vault's requests in order on one DRAM block, so
reordering inside the vault is left to the pipeline model. It takes every write
to change the block's data, which is the case in which a stale copy can be
seen. Responses are whole messages, so FLIT contiguity and credits (R2) are left
out, and a response can wait in the packer for any time, which stands for
credits at zero. Bad commands, the register ring and CLK_R reset, the DRAM
restart after a CLK_V reset (R7 and S6) and the clearing steps inside each
flush handshake are not modelled. Only vault 0 can be disabled.
