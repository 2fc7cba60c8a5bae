==============================
One-vault sequential stream
==============================

The quadrant bench's ``test=one_vault`` run sends a sequential read stream to vault 3 alone and fails its
floor of 0.54 response FLITs per CLK_Q cycle at 0.449 (446 reads and 223 activates in 3,000 CLK_Q cycles).
The stream was traced on a copy of the bench with a probe on vault 3 and its column, built with sign-off's
own Verilator command (0.452 with the probe). The RTL and the bench in the repository were not changed.

A pair of reads takes 10.8 CLK_V cycles on average over the window. One steady pair:

.. list-table::
   :header-rows: 1

   * - CLK_V cycle
     - event
   * - 3566, 3567
     - read A0 accepted, looked up, misses and is queued
   * - 3569, 3570
     - read A1 (other half of the pair) accepted three cycles later, looked up, waits for the fill
   * - 3571, 3577
     - ACT, then RDA after tRCD
   * - 3585 to 3590
     - read data, fill done, A0's miss response starts
   * - 3592, 3595, 3596
     - A1 eligible for replay, given a lookup slot by the one-in-three pace, hits
   * - 3597 to 3600
     - A1's response

.. list-table::
   :header-rows: 1

   * - share of a pair
     - CLK_V cycles
   * - three lookup slots of three cycles (A0, A1, A1's replay)
     - 9.1
   * - request port held while a response is ready and waiting
     - 1.2
   * - queue full during refresh
     - 0.5
   * - refresh itself
     - 0.06

Half of the hold (0.63 cycles a pair) comes from the formatter counting a miss response as waiting in the
cycle in which it starts, which is stricter than the specification's rule; the other half is a miss that
waits behind a hit, which the specification's rule allows but its 0.533 derivation leaves out. tRC, tRRD,
tFAW, the data bus (40% busy), the miss FIFO and the quadrant side (header FIFO full, credits prompt) did not
limit the stream.

The bench's floor is above the specification's own figure (0.533 before refresh), and the RTL is below that
figure. Changes tried on copies of the vault RTL, same seed:

.. list-table::
   :header-rows: 1

   * - variant
     - FLITs per CLK_Q cycle
   * - as is
     - 0.452
   * - no hold in the cycle a response starts (formatter)
     - 0.476
   * - a read that finds its pair's read waiting frees the port after two cycles (queue)
     - 0.475
   * - both
     - 0.503
   * - both, and no hold when a hit ends in the next cycle
     - 0.511

None reaches 0.54. The second change breaks the specified pace, and the vault bench fails it as it must. A
stream at 0.54 or more with refresh needs the fill to answer the waiting partner read directly instead of
replaying it, which changes the specification's ordering rules for waiting reads and the Murphi pipeline
model. The run stays a listed miss until the vault takes such a change.
