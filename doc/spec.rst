=========================
MENTON-VC specification
=========================

MENTON-VC is one quadrant of the vault controller on the logic die of a stacked DRAM. It takes read and
write requests from the link layer as 256-bit FLITs, spreads them over eight vault controllers, and
returns the responses to the link as 128-bit FLITs, up to two per link clock cycle. Each vault controller
drives the TSV PHY of one DRAM vault through a DFI-style port. The die carries four quadrants (32 vaults)
and four serial links. The design is written in SystemVerilog and implemented in ASAP7 with the project's
Tcl flow on OpenROAD and Yosys.

Formats, port behaviour, register maps and the outcome of colliding requests are given in the document
"MENTON-VC interface", which a testbench can be written from.


Levels and names
================

.. list-table::
   :header-rows: 1

   * - level
     - module
     - sign-off name
     - instances
     - cells (estimate)
   * - partition
     - ``mvc_vault``
     - ``vault``
     - ``u_vault0`` to ``u_vault7``, all in orientation R0
     - 26,000 at four read-buffer entries
   * - top
     - ``mvc_quadrant``
     - ``quadrant``
     - one
     - 17,000 own cells plus the packer's candidate buffers, 28 SRAMs, eight vaults

Each level has its sign-off configuration (``signoff/vault.toml``, ``signoff/quadrant.toml``), which
includes the level's locked limits. The modes are ``func`` and ``shift``. The vault is hardened once and
placed eight times, and the quadrant instantiates it with no parameter override.

The read buffer depth is the parameter ``READ_BUFFER_ENTRIES`` of ``mvc_vault``. It was planned at 4, with
any value from 2 to 6 allowed once the first synthesis gave the vault's area. It moves the vault's size
more than anything else, and no throughput figure depends on it.

The first ASAP7 synthesis of the vault (scan flops not yet swapped in) gave 18,265 cells at two entries,
19,649 at four and 20,743 at six. All three lie below the planned 26,000, so ``READ_BUFFER_ENTRIES`` is set
to 6, the value that comes nearest. The count stays below the plan because the queue and the read buffer map
to fewer but larger cells than the plan's average of 0.075 um2. The cell area at six entries is 3,246 um2,
close to the planned 3,100 um2.

The trial synthesis of the quadrant gave about 39,000 ASAP7 cells of its own logic, well above the planned
17,000. The candidate buffers of the packer alone are 6,144 flops, and the tag table is about 6,800 cells.

Formats, encodings and constants are in the package ``mvc_pkg``. SRAMs, clock gates and synchronizers are
used only through the wrappers ``mvc_sram_32x46``, ``mvc_sram_128x64``, ``mvc_clock_gate``, ``mvc_sync``
and ``mvc_reset_sync``. The SRAMs are two-clock macros (``fakeregfile_32x46`` and ``fakeregfile_128x64``)
with simulation models written for the project, which carry the LEF's pin names.


Data flow
=========

A request FLIT enters the top at ``link_req_`` in CLK_Q. A read is one FLIT, and a write is a header FLIT
followed by a 32 B data FLIT. The distributor decodes the vault, checks that the request's tag slot is
free, reserves room for the response in that vault's staging FIFO, and for a write allocates a write-pool
entry and stores the data FLIT in it. It then pushes a 46-bit header into the vault's header FIFO. The
header carries the command, the 9-bit tag, the 22-bit vault address and the pool index.

The vault reads its header FIFO in CLK_V and queues the request. A read is answered from the read buffer
when its block is there, and otherwise goes to the DRAM as one activation and a four-beat burst that
returns the requested block and its partner block of the same 64 B pair. Read data passes SEC-DED
correction, the partner block is kept in the read buffer, and the response is formatted into FLITs that
the vault writes into its staging FIFO. A write fetches its data from the pool over the pool bus, encodes
it, and writes it with one activation and a two-beat burst.

The packer reads the eight staging FIFOs in CLK_Q into its candidate buffers and grants up to two FLITs a
cycle to ``link_rsp_``, oldest tag first, as long as the link has returned credits. A read response is
three FLITs and a write response is one.

The link issues tags in arrival order modulo 512. The distributor's tag table has 256 slots indexed by
``tag[7:0]``, and a request waits in the link port until its slot is free. The tags in flight are therefore
always within 255 of the newest, however long one vault stalls, so a wrap-around compare of 9-bit tags
orders them by age. Because staging room is reserved at admission, a vault cannot be stalled by a full
staging FIFO and its response port needs no backpressure. A reservation is released as each FLIT is read
out of staging. The distributor's count of headers in a vault's header FIFO drops when the vault side reads
the SRAM, so with the header held in the macro's output register a column holds up to 33 headers.


Units
=====

Top units (``mvc_quadrant``)
----------------------------

.. list-table::
   :header-rows: 1

   * - unit
     - clock
     - content
   * - link request port
     - CLK_Q
     - input register and skid register on the 256-bit valid/ready bus
   * - distributor
     - CLK_Q
     - decode, tag table (256 slots), staging reservations, pool free list, header push, error responses
   * - header FIFOs
     - CLK_Q write, CLK_V read
     - one ``fakeregfile_32x46`` per vault (32 headers), Gray pointers
   * - write pool
     - CLK_Q write, CLK_V read
     - four ``fakeregfile_128x64`` side by side as 128 entries of 32 B, a round-robin read arbiter for the
       eight vaults, and a small flop FIFO that returns freed indices to CLK_Q
   * - staging FIFOs
     - CLK_V write, CLK_Q read
     - two ``fakeregfile_128x64`` side by side per vault (128 FLITs of 128 bits), 16 macros in all
   * - packer
     - CLK_Q
     - a candidate buffer per vault, a source for the distributor's error responses, a registered age
       matrix, single-cycle select, credit counter and two output FLIT registers
   * - ring node
     - CLK_R
     - vault enables, vault status, error-response count and link status
   * - clocking
     - all
     - reset synchronizers and one CLK_V clock gate per vault with its control

Vault units (``mvc_vault``)
---------------------------

.. list-table::
   :header-rows: 1

   * - unit
     - content
   * - request port
     - header register and decode, read pacing
   * - request queue
     - 16 entries in age order with the pair-ordering checks
   * - read buffer
     - ``READ_BUFFER_ENTRIES`` entries, each a corrected 32 B block with its block address and its
       corrected flag, round-robin replacement
   * - scheduler
     - closed page, per-bank timers, activation of the next queued bank while the current burst runs,
       refresh, self-refresh and the restart sequence
   * - write path
     - pool fetch into a two-entry write buffer, SEC-DED encode, write burst
   * - read path
     - capture register, syndrome register, then SEC-DED correction and detection on each 64-bit word and
       the write into the read buffer and the miss FIFO, error counts
   * - response formatter
     - header, data and tail FLITs to ``rsp_``, hits first, a miss FIFO and a write-response queue whose
       room the scheduler reserves before each column command
   * - ring node
     - DRAM timing parameters, refresh interval and ECC counts in CLK_R, with handshakes to the CLK_V copy


Throughput and latency
======================

The block meets three performance targets.

.. list-table::
   :header-rows: 1

   * - target
     - value
     - measured by
   * - read-buffer hit, ``req_`` to ``rsp_``
     - at most 6 CLK_V cycles
     - vault workload, ``FIGURE hit_latency_cycles`` (largest value seen)
   * - DRAM data during a burst
     - 16 B per CLK_V cycle
     - vault workload, ``FIGURE burst_bytes_per_cycle``
   * - response FLITs at the link
     - 2 per CLK_Q cycle, sustained
     - quadrant workload, ``FIGURE rsp_flits_per_cycle`` over the steady-state window

A burst moves one 144-bit beat (16 B of data and 2 B of check bits) per cycle, so a read occupies the
DFI data bus for four cycles and a write for two.

The vault's response port carries one FLIT per CLK_V cycle, which is 0.8 FLIT per CLK_Q cycle. A read
response is three FLITs, so the vault accepts at most one read every three CLK_V cycles and the response
port cannot be oversubscribed by reads. Two FLITs per CLK_Q cycle at the link therefore need at least
three busy vaults, or four when all reads miss (a miss stream is limited to one read per four cycles by
the data bus). The link request port takes one FLIT per CLK_Q cycle and a read FLIT produces three response
FLITs, so the request side is not the limit. The pool bus moves 32 B per CLK_V cycle in each direction
(25.6 GB/s), against at most 16 GB/s of write data from the link (one write per two request FLITs).

A hit passes the request register, the read-buffer lookup and the formatter's output register, so its
first FLIT is on ``rsp_`` three cycles after acceptance and its last FLIT two cycles later, 5 cycles in all
when the port is free. The formatter starts no miss response while a read is in lookup, so a miss response
ahead of the hit started no later than the edge at which the read was taken. It delays the hit by one cycle
at most, and the worst case is 6 cycles. To keep write responses and miss responses from being starved by
a stream of hits, the request port accepts no request while another response is ready and waiting for the
port. A response that starts in a cycle is not waiting in it. Hit latency and the select of the packer are fixed by link ordering and credit return, so neither is
pipelined further.


Vault ordering
==============

Ordering is kept per 64 B pair, the two 32 B blocks that differ only in ``column[0]``. The guarantee seen at
the ports is simple. A read returns the contents of its block as left by every write to that block
accepted before it, and by no write accepted after it. The rules below are what the queue, the read buffer
and the fills do to keep that guarantee while a sequential stream activates each pair only once. "Accepted"
means taken at ``req_``, which in the quadrant is the order of admission at the link for requests to one
vault.

Queue
  The queue holds 16 requests in age order. Each request waits until every older request to its pair has
  left the queue. A write leaves at its WRA, and a DRAM read when its fill is done. A read therefore never
  passes an older write to either half of its pair, a write is never issued while an older read of its
  pair is queued or waiting for its fill, and writes to one pair stay in order. Requests to different
  pairs may be served in any order. The rule concerns DRAM reads: a read may be answered from the buffer
  while an older write to the other half of its pair is pending, since that write has kept its own half
  out of the buffer.

Read buffer
  A read whose block is in the read buffer at lookup is answered from the buffer without a DRAM access. A
  block is held at most once. An install of a block already held overwrites that entry, and otherwise the
  round-robin entry is replaced, skipping an entry that a hit response is still reading. The entry is
  chosen one cycle before the block's first data is written, and an install whose entry is hit in that
  cycle is abandoned and leaves the entry empty. Each entry keeps the block's corrected flag, so a hit
  reports a correction made when the block was read from the DRAM.

Invalidation
  A write invalidates the read-buffer entries of both halves of its pair at its lookup, in the cycle after
  it is accepted and before any later request is looked up. A write looked up in the cycle of an install
  also clears the halves just installed.

Fills
  A DRAM read fetches the requested block and its partner. On return, each of the two blocks is
  installed unless it has an uncorrectable word, or a write to that block was pending (queued, waiting for
  pool data or in flight) when the read was issued, or was accepted between the issue and the install.
  The age of that write relative to the read does not matter, and a write accepted in the cycle of the RDA
  counts as accepted after it.

Waiting reads
  A read that finds an older read of its pair in the queue waits for that read's fill. Once the fill is
  done and every older request to its pair has left the queue, the waiting read takes a slot of the
  request port and looks up the read buffer again through the lookup stage. A read that hits is answered
  from the buffer. A read whose block was not installed (uncorrectable, dropped, replaced or invalidated)
  is issued as an ordinary DRAM read, still behind older writes to its pair and still ahead of younger
  ones. Waiting reads look up again one at a time, lowest queue index first, and share with new reads
  the pace of one read every three cycles. A sequential stream of reads therefore activates each pair once.

Linked reads
  A waiting read can instead be answered from the fill that it waits for. When a read's RDA is chosen,
  the waiting read of its pair with the lowest queue index is linked to it if that read is the only
  older request to the pair still in the queue, so that no write to the pair lies between the two, and
  if two miss FIFO entries are free. The RDA then reserves both, the first for the read and the next for
  the linked read. The fill writes into each entry the block that its read asked for (the same block or
  the other half), with that block's own corrected and uncorrectable flags, and both reads leave the
  queue when the fill is done. The linked read's response is an ordinary miss response that follows the
  read's. Its data is what a DRAM read of its own would have returned, because every write older than
  the linked read is older than the read as well, and no younger write to the pair is issued while
  either read is in the queue. Whether the fill installs its blocks does not matter to a linked read.
  A waiting read that is not linked, because it was accepted after the RDA, a write lies between, it is
  not the lowest-indexed one or only one entry was free, looks up again as above.

Response port
  Hits go first, and no column command is issued without a place for its response (see "Vault
  scheduling"). The FLITs of a response leave on consecutive cycles.

Writes are whole 32 B blocks, so the vault has no read-modify-write. A write response is sent after the
write's second data beat has been driven on the DFI, so an answered write is in the DRAM.


Vault scheduling
================

The queue registers three choices each cycle:

* the request to activate, which is the oldest entry that is not waiting, has no older request to its
  pair left in the queue, finds its bank precharged and ready and, for a write, has its data in the write
  buffer,
* the pool fetch, for the oldest write whose data has not been requested, whenever the two-entry write
  buffer has room,
* the waiting read to look up again, the one with the lowest queue index among those whose older
  requests to their pair have all left.

No activate choice is made in the cycle of an ACT, so at most one ACT is issued every two cycles. An ACT
puts its row on a list of up to four open rows, and the column commands (RDA, WRA) go out in ACT order
from the head of that list. A column command has priority over an ACT in the same cycle. It goes out once
tRCD has passed and the data bus allows it, and only with room for its response: an RDA reserves an entry
of the six-entry miss FIFO (two with a linked read), and a WRA an entry of the four-entry write-response
queue. No ACT is issued
while four rows are open.

The scheduler keeps per-bank timers and the bus turnaround with the distances below, which it derives
from the timing registers. tRRD and tFAW have timers of their own.

.. list-table::
   :header-rows: 1

   * - from, to
     - distance in CLK_V cycles
   * - ACT to ACT, same bank
     - max(tRC, tRAS + tRP)
   * - RDA to ACT, same bank (read recovery)
     - tRTP + tRP
   * - WRA to ACT, same bank (write recovery)
     - tWL + 2 + tWR + tRP
   * - RDA to WRA
     - max(tRL + 5 - tWL, 1)
   * - WRA to RDA
     - max(tWL + 1 + tWTR, tWL + 3 - tRL)
   * - RDA to RDA, WRA to WRA
     - 4 and 2 (the data beats)

A refresh is due tREFI cycles after the last REF, counting only outside self-refresh. From then no ACT is
issued, the open rows finish their column commands, and REF goes out once every bank is precharged and
ready. ACTs resume tRFC after the REF.

The requested block's beats are corrected and written into the miss FIFO entry of their RDA, and a
linked read's block into the next entry. A miss
response starts only when both beats of its block are in, and its FIFO entry is released when its third
FLIT is loaded into the formatter's output register. A write response is queued as the write's second
data beat goes out on the DFI, in the entry its WRA reserved. The formatter starts a pending hit first.
Otherwise it starts the oldest complete miss response or the oldest write response, taking turns when
both wait.

A miss FIFO entry is held from its RDA until the third FLIT of the response, which is tRL plus the PHY's
read latency plus eight cycles (16 to 18 cycles at a tRL of 6 and a PHY latency of 2 to 4). Six entries
therefore keep up one RDA every four cycles, the rate of the data bus, while tRL and the PHY latency
together are at most 16 cycles. At slower timing a miss stream runs at six reads per tRL + latency + 8
cycles, which is one read every 4.7 cycles at the reset value of tRL and a latency of 4.

A stream of reads to new pairs (a miss stream) therefore reaches one read every four cycles, or 0.6 FLIT per
CLK_Q cycle before refresh. A sequential stream reads both halves of each pair in turn, with consecutive pairs
in different banks. The second read of a pair is normally accepted before the first one's RDA and is linked to
it, so each pair takes two slots of the request port's pace, one RDA and one activation. The miss FIFO then
limits the stream. A linked pair holds two entries, the first for tRL + latency + 8 cycles from its RDA and
the second for three cycles more, so six entries keep three pairs in flight. At a tRL of 6 the RDA of a pair
waits for the pair three places ahead to release its second entry, 19 to 21 cycles after that pair's RDA,
which allows a pair every 6.3 to 7 cycles, or at most 0.69 to 0.76 FLIT per CLK_Q cycle before refresh. Holds
of the request port while a response waits and refresh take the stream below that bound (the quadrant bench's
one-vault run reads 0.595). With five entries only two linked pairs fit, which held the stream near 0.53.
Without the link, each pair would take a third slot for the look-up again, which is two reads every nine
cycles, or 0.53 FLIT per CLK_Q cycle before refresh.


Packer
======

Only the header FLIT of a response carries its tag, so the FLITs of one response must leave back to back.
A response is therefore eligible only when all of its FLITs are in the packer's candidate buffer for its
vault, and it is then sent from there without waiting on anything behind it.

The candidate buffer of each vault holds 6 FLITs. It must hold one whole response, which is at most three
FLITs, and also the FLITs that its refill pipeline has in flight, so that the next response is already
being fetched while the first one waits for its grant. The refill pipeline has three stages: the staging
SRAM read in the vault's column, a register in the column (the SRAM's 240 ps derated clock-to-output and
the 225 um to the centre do not fit one cycle together with the buffer's write), and the write into the
buffer at the centre. Three plus three gives six. A smaller buffer stalls the refill whenever a complete
response waits, which is the failing case R2 of the design review. The staging read side of a column
reads a FLIT only while the candidate buffer has room for it.

The distributor's error responses (bad command, disabled vault, reset) come from a ninth source at the
centre, a queue of four entries that each hold a tag, a kind and a tail. The source builds the FLITs of
its head response as they are sent, so it needs no buffer of FLITs.

The head response of each source is compared with the heads of the other sources as it is loaded, and the
result is kept in a registered 9 x 9 age matrix. A tag ``a`` is older than ``b`` when ``(b - a) mod 512``
is in 1 to 255. A head becomes eligible in the cycle after its row is written. The select is then an AND
reduction of each eligible row, a priority pick of the oldest and second-oldest eligible heads, the credit
check, and the grant register. It runs from the registered matrix, eligibility and credit count to the
registered grant in one CLK_Q cycle. Each buffer presents its next two FLITs from its even and odd slots,
each through a three-way multiplexer on its send position, so the output multiplexer is an AND-OR of 18
inputs per lane.

Taking the figures of design review case R12 without the tag fan-out and the compare, the select is
611 ps of logic. With 30 ps of setup uncertainty and 5% OCV it needs about 670 ps, which leaves about
330 ps for wire. The candidate buffers, the matrix and the output registers are therefore placed as one
cluster at the centre.

Each cycle the packer first continues a response in progress and then starts the oldest eligible
response, but only when the credit count covers all of its FLITs. A younger response never goes ahead of
an oldest one that does not fit. The second-oldest response starts in the same cycle only behind a
one-FLIT oldest, when the credits cover both. A source loads its next head in the cycle after its head is
granted. The link credit rule and the lane order are specified in the interface document.


Clocks
======

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - period
     - setup / hold uncertainty
     - mode
     - serves
   * - CLK_V
     - ``clk_v``
     - 1.25 ns
     - 38 / 10 ps
     - func
     - the vaults, through one gated branch each, and the CLK_V side of the spine
   * - CLK_Q
     - ``clk_q``
     - 1.00 ns
     - 30 / 10 ps
     - func
     - the top only
   * - CLK_R
     - ``clk_r``
     - 10.0 ns
     - 50 / 10 ps
     - func
     - the register ring
   * - SCAN_CLK
     - ``clk_v``, ``clk_q``, ``clk_r``
     - 10.0 ns
     - 50 / 10 ps
     - shift
     - all roots of the level

CLK_V comes from the memory PLL and is the main clock. CLK_Q comes from the link PLL. CLK_V, CLK_Q and CLK_R
are asynchronous to each other. In shift the tester drives SCAN_CLK on all clock roots of the level, so
the design has no clock multiplexer. The 50 ps setup uncertainty of CLK_R and SCAN_CLK is this
specification's choice, since the requirements give none. The vault has no ``clk_q``.

Clock structure
---------------

CLK_V enters at the middle of the south edge. A balanced trunk runs east and west through the spine to
eight clock gates (``mvc_clock_gate``, an ICG with test enable), one under each vault. Each gate drives its
vault's ``clk_v`` pin and the spine logic of that vault's column: the header FIFO read side, the staging
write side and the pool-bus registers. The trunk itself clocks only the write pool's read side and the
gate control of each column, which must run while its gate is closed. The top's tree takes each vault's
``clk_v`` pin as a sink with the vault's insertion delay and balances the column's spine sinks to the
vault's port registers.

SRAM clock pins are aimed 30 to 50 ps ahead of the registers that drive their inputs, which covers the
SRAMs' 50 ps hold without buffers. Their 218 ps clock-to-output covers hold at the registers they drive.

CLK_Q enters at the middle of the south edge and serves the centre and, in each column, the header FIFO
write side and the staging read side. CLK_R enters on the west edge and serves the ring nodes. All
crossings between the trees are asynchronous, so CLK_R needs no balance with the other clocks.

.. list-table::
   :header-rows: 1

   * - item
     - budget
     - limit
   * - CLK_V insertion, quadrant pin to gate output, SS
     - 230 ps
     -
   * - CLK_V insertion inside a vault, SS
     - 300 ps
     - 350 ps
   * - CLK_V insertion, quadrant pin to any sink, SS
     - 530 ps
     - 600 ps (to match the TSV PHYs on the same PLL)
   * - CLK_V skew within a vault
     -
     - 80 ps
   * - CLK_V skew across the quadrant
     -
     - 100 ps
   * - vault port registers
     - within 15 ps of the quadrant's mean CLK_V arrival
     -
   * - CLK_Q insertion, SS
     - 300 ps
     - 350 ps
   * - CLK_Q skew
     -
     - 80 ps

The port-register spread of 15 ps is what makes the two levels' port budgets add up when the quadrant is
timed flat, since both levels count their budgets from the mean clock arrival.


Floorplan
=========

Vault
-----

The vault's scan netlist has 3,814 um\ :sup:`2` of cells and taps at the floorplan (vault-route-2). At the
58% starting utilization its core needs 6,576 um\ :sup:`2`, which at 1:2 and on the site grid is
57.456 x 115.020 um (57.7%). With a 1.08 um margin on each side the die is
59.616 x 117.180 um (6,986 um\ :sup:`2`). The sketch from the plan's cell estimate (52 x 104 um) grew with
the miss FIFO and the scan flops.

All data ports (``req_``, ``pool_``, ``rsp_``, ``dfi_`` and ``ctl_``, 759 pins) are on the 57.5 um south
edge, on M3 and M5, with the port registers in a band along that edge. That is one pin per 76 nm. With
the pins alternating between the layers, each layer has a pin every 151 nm, which is 4.2 M3 pitches or
3.2 M5 pitches. ``clk_v`` and ``rst_v_n`` are at the middle of the south edge. The ring input, ``clk_r``,
``rst_r_n`` and scan are on the west edge, and the ring output is on the east edge. The vault routes to
M6, and its grid ends on M6 with its supply pins there. M3 and M5 are its only vertical routing layers, so
global routing keeps back only a tenth of their tracks, against a quarter of the others.

Quadrant
--------

The eight vaults sit in one row along the north edge, in index order from west to east, with plain 10.08 um
channels between them (the limit is 12 um). The row is 8 x 59.616 + 7 x 10.08 = 547.5 um. With a 7 um
margin at each end the die is 561.6 um wide and 223.3 um tall (2.52:1): the vault's 117.2 um, the spine
below it at 100 um, and 3 um margins at the north and south edges.

The spine is 100 um tall in four bands.

.. list-table::
   :header-rows: 1

   * - band
     - height
     - content and derivation
   * - fan-out
     - 12 um
     - free of cells (a soft blockage), for the wires that leave each vault's 759 south-edge pins toward the
       gaps of its SRAM row
   * - SRAM
     - 36 um
     - each column's SRAM row: the header SRAM (6.08 x 16.8 um) and two staging SRAMs (8.36 x 33.6 um each),
       pins facing the column's centre, 22.8 um of the column's 59.6 um, with its clock gate, crossing logic
       and pool-bus tap. Between the rows of columns 3 and 4 stand the write pool's four SRAMs. The height
       is the 33.6 um macro plus its 2.2 um halo below.
   * - buses
     - 42 um
     - the east-west buses. At the worst cut, beside the centre, they are four vaults' staging read data
       (512), the pool bus toward that side (256), the shared header write bus (46) and about 100 control
       and pointer bits, about 920 nets. M4 and M6 give 36.4 horizontal tracks per um, and at 60% of
       them for through buses the band needs 42 um. Each vault pin of a net that reaches several vaults
       (the pool bus) has its own buffer in the top 28 um of this band, each net at its own height, so that
       the trunks run here and not along the vaults' pin edge, where global routing overflowed.
   * - south
     - 10 um
     - the DFI repeaters, the link port registers at the centre above the link pins, and the reset
       synchronizers

The centre, below vaults 3 and 4, holds the write pool's four SRAMs, the distributor, the packer cluster
and the top ring node's status logic. The pool SRAMs stand in the SRAM band as two mirrored pairs, each pair
facing a 10 um pin channel, and the rows of columns 3 and 4 move 19 um outward to make room. The packer
fills the buses and south bands below them at a target density of 0.5. With the pool SRAMs in the bus band, where the
first floorplans had them, the packer's east-west wires had only M6 over the macros and global routing
overflowed there (quadrant-route-1). The DFI nets of each vault run
straight south over the SRAM row on M5 and M7 to the south-edge pins. The top ring node sits at the west
end of the spine between ``ring_in_`` and vault 0. The top routes to M7.

Every wide interface is on the south edge, facing the TSV PHY row and the link layer, in their pin order:
``dfi0_`` to ``dfi3_`` west, the link at the centre, and ``dfi4_`` to ``dfi7_`` east. The link has 518 pins
and each DFI port 312, 3,014 in all. The DFI groups of vaults 0, 1, 2, 5, 6 and 7 lie under their own
vaults, 5.2 pins per um. The link shares the span under vaults 3 and 4 with ``dfi3_`` and ``dfi4_`` at an
even density, 1,142 pins over 129.3 um or 8.8 pins per um, against 36 M5 and M7 tracks per um.

The outline, with its exact size from the first synthesis, joins the limits at RTL freeze.


Power grid and IR drop
======================

The vault's grid has M1 and M2 rails under M5 and M6 straps, with its supply pins on M6. The top adds M7,
M8 and M9 straps over the whole outline, connects M7 to the vaults' M6 pins, and crosses the M4 supply
rails of each SRAM with M5 straps at a pitch that lands at least two on the narrowest macro (6.08 um).

The top is fed at micro-bumps on a 50 um pitch per rail, the VSS grid offset by half a pitch in both
directions, which gives 48 VDD and 44 VSS bumps over the outline, with one more per rail over the write
pool and one over each column's SRAM row. The IR analysis takes each bump as three points on the M9 strap
under its 16 um pad (``make quadrant-bumps`` writes them from the floorplan's grid). The SRAM clusters set the density. The four pool SRAMs draw
6 mW in 1,124 um\ :sup:`2`, and a column's SRAM row 3.5 mW in 664 um\ :sup:`2`, both about
5.3 W/mm\ :sup:`2`, with 1.5 mW per ``fakeregfile_128x64`` and 0.5 mW per ``fakeregfile_32x46``.

The static drop limit is 3% per rail, and the drops of the two levels add. It is shared as 0.5% in the
vault (3.2 mV at 0.63 V), measured from the vault's M6 pins, and 2.5% at the top (15.8 mV), measured from the
bumps to the vaults' pins and to the top's cells. The vault has no macros and is fed over its whole
area, so its share is small. The top carries the bump-to-M5 path and the SRAM clusters.


Port budgets
============

Budgets are counted from the mean clock arrival at the port registers and are the outside part of each
path. The quadrant's budgets are locked limits.

.. list-table::
   :header-rows: 1

   * - quadrant ports
     - clock
     - input max / min
     - output max / min
   * - ``link_req_``, ``link_rsp_``
     - CLK_Q
     - 450 / 40 ps
     - 450 / 40 ps
   * - ``dfiN_``
     - CLK_V
     - 650 / 60 ps
     - 600 / 60 ps
   * - ``ring_in_``, ``ring_out_``
     - CLK_R
     - 4 ns / 0
     - 4 ns / 0
   * - ``scan_in``
     - CLK_Q
     - 450 / 40 ps
     -
   * - ``scan_out``
     - CLK_V, falling edge
     -
     - 300 / 0 ps
   * - ``rst_v_n``, ``rst_q_n``, ``rst_r_n``
     - asynchronous
     - 1,250, 1,000 and 1,250 ps max
     -

The DFI limits are long because the PHYs sit across the TSV field. Each reset input is bounded by
``set_max_delay -ignore_clock_latency`` to one period of the faster of its clock and CLK_V, so that the first
synchronizer stage keeps its settling time, and it keeps its hold check. The vault's budgets are derived from
the quadrant's and from the SRAMs of its column.

.. list-table::
   :header-rows: 1

   * - vault ports
     - clock
     - max
     - min
     - derivation
   * - ``dfi_`` outputs
     - CLK_V
     - 850 ps
     - 60 ps
     - 600 ps outside the quadrant, at most 200 ps through the spine, 50 ps held between the levels
   * - ``dfi_`` inputs
     - CLK_V
     - 900 ps
     - 60 ps
     - 650 ps outside, 200 ps spine, 50 ps held. The spine only adds delay, so the quadrant's minimum
       holds at the vault.
   * - ``req_valid``, ``req_header``, ``pool_req_ready``, ``pool_data_valid``, ``pool_data``,
       ``ctl_sleep_request``, ``rst_v_n``
     - CLK_V
     - 540 ps
     - 15 ps
     - the header SRAM's 218 ps clock-to-output with a 10% derate for a typical-only model (240 ps), then
       at most 300 ps of wire. Column registers drive the other inputs and fit the same budget. The
       minimum is a column register's 32 ps clock-to-output at FF, launched up to 15 ps before the mean,
       rounded down (the SRAM's early 196 ps, less its 50 ps clock lead, is larger).
   * - ``req_ready``, ``pool_req_valid``, ``pool_req_index``, ``rsp_valid``, ``rsp_flit``, ``ctl_asleep``,
       ``ctl_empty``
     - CLK_V
     - 505 ps
     - -25 ps
     - at most 300 ps of wire, at most 100 ps of column logic, the SRAM's 50 ps setup derated to 55 ps,
       and its clock up to 50 ps ahead of the mean. The minimum is the derated 55 ps SRAM hold less the
       smallest 30 ps clock lead, which also covers a column register's hold.
   * - ``ring_``, ``rst_r_n``, ``ctl_clock_request``
     - CLK_R
     - 4 ns
     - 0
     - as the quadrant's ring ports. A ring hop between vaults is a 10 um wire across a channel.
   * - ``scan_in[0]``
     - CLK_R
     - 4 ns
     - 0
     - chain 0 enters at the ring node, as the ring ports
   * - ``scan_in[3:1]``
     - CLK_V
     - 540 ps
     - 15 ps
     - chains 1 to 3 enter on CLK_V, as the column inputs
   * - ``scan_out``
     - CLK_V
     - 300 ps
     - 0
     - every chain leaves from a lockup latch that opens at the falling edge (see "Scan")

Each vault output is driven by a register, and each input except ``ctl_sleep_request`` and the resets is
captured by a register in the south band, so the vault's part of each path is a register, a buffer and the
route to the edge. Every vault input is driven by a ``BUFx4_ASAP7_75t_R`` and every output has a 5 fF
load, which stand for the first spine repeater of the column with its stub. In ``shift`` every port of
both levels has a 4 ns maximum against SCAN_CLK.

The DFI split needs the 50 ps held between the levels. Without it, a vault whose port registers arrive
40 ps after the quadrant's mean (inside the 100 ps skew limit) meets both levels' budgets and still fails
flat, which is case R10 of the design review. The 15 ps port-register rule keeps that error inside the
reserve.


Implementation targets
======================

Timing is checked at SS, 0.63 V and 100 C, flat across the hierarchy, in both modes, with hold also at TT
and FF. The other targets are below. The clock, port and IR figures are in their sections.

.. list-table::
   :header-rows: 1

   * - target
     - vault
     - quadrant
   * - hold buffers, share of cell area
     - at most 8%
     - at most 10%
   * - SLVT cells, share of cells
     - at most 35%
     - at most 35%
   * - starting utilization
     - 58%
     -
   * - top routing layer
     - M6
     - M7
   * - plain channels
     -
     - at most 12 um


Hold repair uses the kit's smallest hold buffer, HB1xp67, which the flow frees for that step alone. Most
hold paths in the vault are scan hops a few picoseconds short of the 10 ps hold uncertainty and the 5 ps
repair margin, and the column inputs, whose minimum budget is 15 ps. On the first routed vault HB1xp67 took
3,903 buffers after global routing (5.4% of cell area), against 3,394 HB4xp67 buffers (8.0%) when all four hold buffers were
free.


Scan
====

Both levels have full scan, with scan replacement and stitching done by the project's scripts. The vault has
four chains (``scan_in[3:0]``) of about 1,000 flops each. The quadrant has eight chains (``scan_in[7:0]``).
Its chain N passes through a share of the top's flops, taken from vault N's column and the centre, and then
through vault N's four chains in series, so each quadrant chain is about 5,000 flops and a load takes about
50 us at 100 MHz.

Chains cross clock domains and the partition boundary. Within a segment the flops are ordered by tree so
that a chain changes tree only a few times: CLK_Q, CLK_R, the CLK_V trunk and then the CLK_V branch of the
column at the top, so that every quadrant chain enters on CLK_Q, and CLK_R before CLK_V in the vault. Within a
tree the flops follow a serpentine through horizontal stripes of 4.32 um, and the chains are stitched by
location after global placement. A lockup latch, transparent while the launching clock is low, is placed at
each hop between trees, and each vault chain and each top segment ends in one. Each hop then has half a
SCAN_CLK period of hold margin against the skew between trees, and no hop between trees needs hold buffers
near the crowded south edge. In vault chain 0 the CLK_R flops of the ring node come first, next to the west
edge where the chain enters.

In functional operation the scan ports carry nothing, and each is timed against the registers that it
meets. Vault chain 0 enters on CLK_R (4 ns, as the ring), chains 1 to 3 enter on CLK_V with the column
budget (540 ps), and every chain leaves from a lockup latch on CLK_V. That latch opens at the falling edge,
so ``scan_out`` is held to 300 ps within the second half of the cycle. At the quadrant every ``scan_in``
takes the link's CLK_Q budget (450 ps). Every ``scan_out`` leaves a vault's last chain and crosses the quadrant
to the west edge, so it is counted from the falling edge of CLK_V to the next, with 300 ps outside.

In shift, ``scan_en`` drives the test enable of all clock gates (the per-vault gates and the gates that
synthesis infers), so all branches are clocked. ``scan_en`` is held low in ``func``. The scan outputs are
tied low until the chains are stitched.


Crossings
=========

.. list-table::
   :header-rows: 1

   * - from, to
     - what
     - scheme
   * - CLK_Q to CLK_V
     - header FIFOs
     - SRAM with Gray pointers through two-flop synchronizers, flush handshake
   * - CLK_Q to CLK_V
     - write pool data
     - written in CLK_Q before the header is pushed, read in CLK_V only after the header has crossed, so
       the data is held and qualified by the header FIFO's pointer
   * - CLK_V to CLK_Q
     - staging FIFOs
     - SRAM with Gray pointers, flush handshake
   * - CLK_V to CLK_Q
     - freed pool indices
     - small flop FIFO with Gray pointers, with a flush handshake of its own
   * - CLK_V to CLK_Q
     - ``ctl_asleep``, flush acknowledges, CLK_V reset seen by each flush
     - two-flop synchronizers on levels
   * - CLK_Q to CLK_V
     - ``ctl_sleep_request``, column flush requests
     - two-flop synchronizers on levels, on the ungated trunk
   * - CLK_R to CLK_V
     - timing register copy, ECC count clear
     - request and acknowledge handshake with the data held
   * - CLK_V to CLK_R
     - ECC counts
     - free-running snapshot handshake
   * - CLK_R to CLK_V
     - ``ctl_clock_request``
     - two-flop synchronizer on the trunk, forces the gate open
   * - CLK_R to CLK_Q
     - ``VAULT_ENABLE`` bits
     - two-flop synchronizer per bit (the bits are independent)
   * - CLK_Q to CLK_R
     - error-response count, link status
     - snapshot handshake, two-flop synchronizer
   * - CLK_V to CLK_R
     - ``VAULT_AWAKE`` bits
     - two-flop synchronizer per bit
   * - inputs
     - ``rst_v_n``, ``rst_q_n``, ``rst_r_n``
     - ``mvc_reset_sync`` in each domain

Every crossing path has ``set_max_delay -ignore_clock_latency`` of at most the faster clock's period,
with ``set_false_path -hold``. The design uses no clock groups and no blanket false paths.

In shift one clock, SCAN_CLK, drives every root, so the functional paths between the trees become paths
inside one clock. Their data inputs are not captured, because ``scan_en`` holds every scan flop's SE high and
each flop takes SI. The kit's SDFH states one hold check on D that no condition on SE qualifies, so the shift
SDC removes the hold check at the D pins of the scan flops (``set_false_path -hold``). Setup to D stays timed.
The gate-level scan shift simulation shows every flop taking SI through a whole load. The scan paths
themselves keep their checks, and each hop between trees has its lockup latch.

At the quadrant the same holds for the functional inputs: the link, DFI and ring inputs and the resets
reach only D pins (the top's flops, and inside each vault the flops behind its DFI read inputs) and three
clock-gate enables, none of which shift captures, so the quadrant's shift SDC takes every path from them
out of timing (``set_false_path -from``), setup and hold alike. Their budgets stay set, and the tester
holds them still during a shift. Only ``scan_in`` carries data in shift.


Resets
======

Each of the three domains has an active-low reset. At the quadrant they are asynchronous inputs,
synchronized in each domain by ``mvc_reset_sync``, whose two flops delay both assertion and release. The
synchronized CLK_V and CLK_R resets are timed inputs of the vaults. Control registers have a
synchronous reset, and data registers have none. Resets may come in any order, alone or together, and
all clocks keep running during any reset.

No port accepts a transfer while the logic behind it is in reset. ``link_req_ready`` and the vault's
``req_ready`` are low, and ring frames entering a node in reset are lost. A reset of one domain alone
clears that domain, and each crossing that it touches is flushed by a handshake with the side that keeps
running. ``link_req_ready`` stays low until every flush is done and the distributor has recovered.

Minimum length
--------------

Each reset is asserted for at least 80 ns, which is 8 CLK_R cycles (64 CLK_V, 80 CLK_Q). At the vault,
``rst_v_n`` is low for at least 64 CLK_V cycles and ``rst_r_n`` for at least 8 CLK_R cycles.

The length has to cover three things.

* The slowest reset synchronizer, in CLK_R, must see the reset. An 80 ns pulse is sampled at least seven
  times, so the CLK_R logic is held in reset for at least 70 ns, and the CLK_V and CLK_Q logic for more.
* The pipelines of the domain must clear. All control registers clear in the first reset cycle.
* Each four-phase handshake that the domain takes part in must return to idle at both ends before the
  reset releases, so that no side leaves reset half way through a transfer. When the reset drops a
  request, the far side sees the drop through its two-flop synchronizer within three of its cycles and
  drops its acknowledge, which comes back within three cycles of the reset side's clock. The slowest pair
  is CLK_R with CLK_V, 3 x 10 + 3 x 1.25 = 33.75 ns, about half of the 70 ns.

A four-cycle reset would hold the CLK_R logic for only 30 ns, less than that return, so 8 CLK_R cycles is
the shortest round figure with a margin of two. The flushes of the FIFO crossings and the DRAM restart do
not need to fit in the reset. They start when the reset is asserted and finish after it, and the ports
stay closed until they are done.

Flush handshake
---------------

FIFO pointers are never cleared by one domain's reset alone, because a running reader would then see a
full lap of old entries. Each column has one flush handshake for its header FIFO and its staging FIFO, and
the write pool has one for the freed-index FIFO. The CLK_Q side leads it.

#. The CLK_Q side raises its request when its own reset is asserted, when it sees a CLK_V reset through a
   synchronizer, or, for the freed-index FIFO, when the distributor starts a flush. The CLK_Q side of the
   crossing stops at once.
#. The CLK_V side sees the request through ``mvc_sync`` and stops at once. The header read side takes no
   further header, and the staging write side drops the vault's FLITs. It acknowledges once its vault holds
   no request (``ctl_empty``), or at once while CLK_V is in reset.
#. While request and acknowledge are both high, each side clears its pointer and its copy of the other
   side's pointer.
#. The request falls one cycle after the CLK_Q side has cleared, but not while a reset of either side is
   still pending, and the acknowledge follows it. Each side runs again once it sees both low and its own
   reset is over.

The entries that were in the FIFO are discarded, so the responses of requests that a vault finishes after
a CLK_Q reset cannot reach the link. The synchronizers of the handshake and of the FIFO pointers have no
reset, because a reset of one side must not change what the other side sees.

Distributor recovery
--------------------

After a reset of CLK_Q or CLK_V, the distributor admits nothing until it has run these steps.

#. It waits until every column flush is done.
#. It flushes the freed-index FIFO, so that the indices freed by writes that finished during the reset
   are discarded. Freed indices that arrive outside normal running are dropped as well.
#. After a CLK_V reset without a CLK_Q reset, it waits until the candidate buffers have drained. It then
   walks all 256 slots of the tag table oldest first, from the slot after the last tag it answered, and
   answers each tag still at a vault with one error response whose tail has the reset bit.
#. It rebuilds the free list with all 128 entries free, and the staging reservations and header counts
   restart empty.

``link_req_ready`` rises only after the last step.

A reset of one domain alone
---------------------------

CLK_Q alone
  The vaults finish the requests they hold, so the DRAM and the pool stay consistent. A header FIFO's read
  side stops as soon as it sees the flush request and takes no header after that, and the unread headers
  are discarded. The column acknowledges only once its vault holds no request, and the distributor then
  recovers as above. The outstanding tags are lost with the link's reset, the credits restart and
  ``ERROR_RESPONSES`` is cleared. Neither the CLK_Q synchronizer of ``VAULT_ENABLE`` nor the
  distributor's sleep-request register is reset by CLK_Q, so a link reset neither wakes nor sleeps a
  vault. A gated vault stays in self-refresh, and its gate opens only for its column's flush.

CLK_V alone
  The vaults lose what they hold. Complete responses already in the packer's candidate buffers are sent,
  and the distributor answers each other outstanding tag as described above. The pool entries of the lost
  writes are free again in the rebuilt free list. The gates are forced open during the reset. The CLK_V
  copy of the timing registers returns to the reset values, each vault runs the restart sequence below,
  and each ring node then sends its registers to the vault again by itself.

CLK_R alone
  The ring registers return to their reset values and frames in the ring are lost. The vaults keep their
  CLK_V copy of the timing registers until the next update handshake, and their ECC counts, which live in
  CLK_V. ``VAULT_ENABLE`` returns to all ones, which wakes the gated vaults. An update handshake cut by
  the reset leaves a vault with either the whole old set or the whole new set.

Refresh and precharge go on in a vault while only CLK_Q or CLK_R is in reset. When all three resets are
asserted together, each domain does what it does alone. The tags are lost, each vault restarts its DRAM,
the ring holds its reset values, and the link port opens when the flushes and the recovery are done.

DRAM safety
-----------

A vault's DRAM may be in any state when CLK_V is reset: a row open, a refresh or a write burst just issued,
or self-refresh. The vault therefore issues SRX, PREA and REF, each after its wait, before it serves
requests (the restart sequence in the interface document). SRX comes first because the reset has cleared
the vault's record of self-refresh. The restart runs on the reset values of the timing registers, the
slowest legal timing, and a lockout timer that starts at the reset value of tRFC holds off every command
but SRX, so a REF (tRFC) or an ACT (tRAS) issued just before the reset is covered. The reloaded copy of the
ring registers takes effect after the restart. A write burst cut by the reset leaves that block undefined.


Vault clock gating
==================

A vault is gated by clearing its bit of ``VAULT_ENABLE``. The steps are:

#. The distributor sees the bit fall and answers new requests for that vault with an error response
   whose tail has the disabled bit.
#. It waits until the response of every request that it sent to that vault is complete in the vault's
   candidate buffer, so the vault's header FIFO is empty, and raises that vault's ``ctl_sleep_request``.
#. The vault, once it holds no request (``ctl_empty``), waits for its banks to be precharged and ready,
   issues SRE (at least tRFC after its last REF) and raises ``ctl_asleep`` at the next edge or later.
#. The column's gate control, on the ungated trunk, closes the gate when it samples ``ctl_sleep_request``
   and ``ctl_asleep`` both high at one edge.

Setting the bit again drops ``ctl_sleep_request``, which opens the gate. Let f be the first edge at which the
vault samples the request low. ``ctl_asleep`` is low from edge f + 1, and SRX goes out at edge f + 2. Edge
f + 1 is the last at which SRE can still go out, so an SRE that was already decided is followed at once by
SRX. The vault then waits tXS, issues PREA and issues REF tRP later. ``ctl_asleep`` is high only in
self-refresh and only while the request was high at the edge before. The gate control therefore never closes
the gate on a vault that has begun to leave self-refresh, and a sleep request that returns during the wake
leaves the clock running. The vault finishes the wake and then enters self-refresh again by the steps above.

The distributor serves a vault while its bit is set, its own sleep request is low and ``ctl_asleep``, seen
through a synchronizer, is low. It admits requests for a waking vault again a few CLK_Q cycles after
``ctl_asleep`` falls, at about the time of SRX, and these requests wait in the header FIFO, because the vault
takes no request before the edge after PREA. Before it admits again, the distributor answers requests for that
vault with disabled errors, as it does from the moment the bit falls. Setting the bit before the vault is asleep cancels
the sleep, with SRX if SRE was already issued.

The gate is forced open while CLK_V is in reset, and while any flush, configuration copy or count clear
with that vault is pending (``ctl_clock_request`` or a column flush). It closes again when the handshake is
done and the vault is still asleep. The free-running ECC snapshot does not hold the gate open. Instead the
vault raises ``ctl_asleep`` only after a snapshot taken after its last count change has reached CLK_R, so
the counts read through the ring stay current while the gate is closed. A count clear to a sleeping vault is
such a change. ``ctl_asleep`` then falls until the next snapshot has reached CLK_R, the DRAM stays in
self-refresh, and the gate closes once ``ctl_asleep`` is high again.


Protocol models
===============

The ordering between the queue, the read buffer and the fills in flight, and the flushes of one-side
resets, are the block's main protocol hazards. They are model-checked with Murphi (rumur) before the RTL of
the queue and the read buffer is written, at the smallest size at which requests collide. One model covers
the messages (requests, fills, writes, invalidations, responses and one-side resets), and a message that a
state does not expect is an error. The other follows the vault's queue, read buffer and fills cycle by
cycle, with all their tables and only the stalls and bypasses that this specification states. Both check
data, order, ownership of pool entries and tags, and deadlock, and include the cases R1, R3, R5 and R6 of
the design review. ``make model`` runs them outside CI.

Their findings, the decisions their writer had to make and what they leave out are recorded in the
document "Protocol models". Each counterexample becomes a testbench run.
