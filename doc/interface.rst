=====================
MENTON-VC interface
=====================

This is what the quadrant (``mvc_quadrant``) and the vault (``mvc_vault``) show at their ports and
registers. The structure and the reasons behind the rules are in "MENTON-VC specification".

Cycles are counted in rising edges of the port's clock. A signal is "at edge t" when it is sampled at that
edge, and a transfer on a valid/ready port happens at the edge at which both are sampled high. Bit 0 is
the first bit of each field, FLIT and block. The constants named here (``LINK_CREDITS``,
``POOL_LATENCY``) are defined in ``mvc_pkg``.


Ports
=====

Quadrant
--------

.. list-table::
   :header-rows: 1

   * - name
     - width
     - dir
     - clock
     - meaning
   * - ``clk_v``
     - 1
     - in
     -
     - CLK_V root, 800 MHz
   * - ``clk_q``
     - 1
     - in
     -
     - CLK_Q root, 1.0 GHz
   * - ``clk_r``
     - 1
     - in
     -
     - CLK_R root, 100 MHz
   * - ``rst_v_n``, ``rst_q_n``, ``rst_r_n``
     - 1 each
     - in
     - asynchronous
     - reset of the CLK_V, CLK_Q and CLK_R domains, active low, synchronized inside
   * - ``link_req_valid``
     - 1
     - in
     - CLK_Q
     - a request FLIT is presented
   * - ``link_req_flit``
     - 256
     - in
     - CLK_Q
     - request FLIT (header or write data)
   * - ``link_req_ready``
     - 1
     - out
     - CLK_Q
     - the port takes the FLIT presented
   * - ``link_rsp_valid``
     - 2
     - out
     - CLK_Q
     - bit 0 qualifies ``link_rsp_flit0``, bit 1 qualifies ``link_rsp_flit1``
   * - ``link_rsp_flit0``, ``link_rsp_flit1``
     - 128 each
     - out
     - CLK_Q
     - response FLITs, lane 0 and lane 1
   * - ``link_rsp_credit``
     - 2
     - in
     - CLK_Q
     - each bit that is high returns one FLIT credit
   * - ``dfiN_command``
     - 4
     - out
     - CLK_V
     - DRAM command of vault N (N = 0 to 7)
   * - ``dfiN_bank``
     - 4
     - out
     - CLK_V
     - bank of the command
   * - ``dfiN_address``
     - 13
     - out
     - CLK_V
     - row (ACT) or column (RDA, WRA)
   * - ``dfiN_wrdata_en``
     - 1
     - out
     - CLK_V
     - write beat valid
   * - ``dfiN_wrdata``
     - 144
     - out
     - CLK_V
     - write beat
   * - ``dfiN_rddata_en``
     - 1
     - out
     - CLK_V
     - read beat expected from the DRAM
   * - ``dfiN_rddata_valid``
     - 1
     - in
     - CLK_V
     - read beat valid
   * - ``dfiN_rddata``
     - 144
     - in
     - CLK_V
     - read beat
   * - ``ring_in_valid``, ``ring_in_data``
     - 1, 16
     - in
     - CLK_R
     - register ring input
   * - ``ring_out_valid``, ``ring_out_data``
     - 1, 16
     - out
     - CLK_R
     - register ring output
   * - ``scan_en``
     - 1
     - in
     -
     - scan shift enable, low in functional mode
   * - ``scan_in``, ``scan_out``
     - 8 each
     - in, out
     - SCAN_CLK
     - scan chains, outputs tied low until stitched

The ``dfiN_`` ports are vault N's ``dfi_`` ports through buffers, with no register between them, so their
cycle timing is the vault's.

Vault
-----

.. list-table::
   :header-rows: 1

   * - name
     - width
     - dir
     - clock
     - meaning
   * - ``clk_v``, ``clk_r``
     - 1 each
     - in
     -
     - CLK_V (the vault's gated branch) and CLK_R
   * - ``rst_v_n``, ``rst_r_n``
     - 1 each
     - in
     - CLK_V, CLK_R
     - synchronous resets, active low
   * - ``req_valid``
     - 1
     - in
     - CLK_V
     - a request header is presented
   * - ``req_header``
     - 46
     - in
     - CLK_V
     - vault request header
   * - ``req_ready``
     - 1
     - out
     - CLK_V
     - the vault takes the header presented
   * - ``pool_req_valid``
     - 1
     - out
     - CLK_V
     - a write-pool read is requested
   * - ``pool_req_index``
     - 7
     - out
     - CLK_V
     - pool entry to read
   * - ``pool_req_ready``
     - 1
     - in
     - CLK_V
     - the pool takes the request
   * - ``pool_data_valid``
     - 1
     - in
     - CLK_V
     - pool data returned
   * - ``pool_data``
     - 256
     - in
     - CLK_V
     - the 32 B block of the entry
   * - ``rsp_valid``
     - 1
     - out
     - CLK_V
     - a response FLIT is sent
   * - ``rsp_flit``
     - 128
     - out
     - CLK_V
     - response FLIT
   * - ``dfi_*``
     - as ``dfiN_*``
     -
     - CLK_V
     - DFI port to the vault's TSV PHY
   * - ``ring_in_valid``, ``ring_in_data``
     - 1, 16
     - in
     - CLK_R
     - register ring input
   * - ``ring_out_valid``, ``ring_out_data``
     - 1, 16
     - out
     - CLK_R
     - register ring output
   * - ``ctl_sleep_request``
     - 1
     - in
     - CLK_V
     - 1 asks the vault to finish, precharge, enter self-refresh and stay there. 0 asks it to leave
       self-refresh and serve.
   * - ``ctl_asleep``
     - 1
     - out
     - CLK_V
     - the vault holds no request, its banks are precharged and its DRAM is in self-refresh
   * - ``ctl_empty``
     - 1
     - out
     - CLK_V
     - the vault holds no request anywhere (queue, write buffer, fills, formatter)
   * - ``ctl_clock_request``
     - 1
     - out
     - CLK_R
     - a ring handshake with the CLK_V side is pending, so the vault's clock must run
   * - ``scan_en``
     - 1
     - in
     -
     - scan shift enable
   * - ``scan_in``, ``scan_out``
     - 4 each
     - in, out
     - SCAN_CLK
     - scan chains, outputs tied low until stitched

The vault has ``READ_BUFFER_ENTRIES`` (6) as its only parameter, and no port behaviour depends on its value
beyond which reads hit.


Formats
=======

Vault address
-------------

The 22-bit vault address is ``{row[12:0], bank[3:0], column[4:0]}``: bits 21 to 9 are the row, 8 to 5 the
bank and 4 to 0 the column. A column is one 32 B block. The 64 B pair of a block is ``column[4:1]`` with its
bank and row, and its two halves differ in ``column[0]``. The partner of a block is the other half.

A block is 256 bits. Bit 0 is byte 0 bit 0, and word k (k = 0 to 3) is bits ``64k+63`` to ``64k``.

Request FLIT
------------

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 1:0
     - command: 1 read, 2 write. 0 and 3 are bad commands.
   * - 10:2
     - tag
   * - 13:11
     - vault
   * - 35:14
     - vault address
   * - 255:36
     - zero, ignored

A read is one header FLIT. A write is a header FLIT followed by one data FLIT, which is the 32 B block, and
the data FLIT is the next FLIT accepted after the header. ``link_req_ready`` may fall between the two. A
bad command is one FLIT with no data FLIT, is answered by the distributor and does not reach a vault.

Vault request header
--------------------

This is the 46-bit word in the header FIFO and on ``req_header``.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 45:44
     - command: 1 read, 2 write
   * - 43:35
     - tag
   * - 34:13
     - vault address
   * - 12:6
     - pool index of a write's data, zero for a read
   * - 5:0
     - zero

Response header and tail
------------------------

Both are 64 bits.

.. list-table::
   :header-rows: 1

   * - header bits
     - field
   * - 1:0
     - kind: 1 read response, 2 write response, 3 answer to a bad command
   * - 3:2
     - length in FLITs: 1 or 3
   * - 12:4
     - tag
   * - 13
     - error: the OR of tail bits 1, 2, 3 and 4
   * - 63:14
     - zero

.. list-table::
   :header-rows: 1

   * - tail bit
     - name
     - meaning
   * - 0
     - corrected
     - a single-bit error was corrected in the returned block, now or when it was read into the read
       buffer
   * - 1
     - uncorrectable
     - the returned block has an uncorrectable word, which is returned as read
   * - 2
     - disabled
     - the vault was disabled, and the request was not executed
   * - 3
     - reset
     - the request was lost to a CLK_V reset
   * - 4
     - bad_command
     - the command field was 0 or 3
   * - 63:5
     - zero
     -

A correctable error is not an error in the header. Each word of a block is decoded separately, so a block
can have both tail bits 0 and 1 set, with its correctable words corrected and its uncorrectable word as
read.

Response FLITs
--------------

.. list-table::
   :header-rows: 1

   * - response
     - FLIT
     - bits 127:64
     - bits 63:0
   * - read (length 3)
     - 0
     - block bits 63:0
     - header
   * - read
     - 1
     - block bits 191:128
     - block bits 127:64
   * - read
     - 2
     - tail
     - block bits 255:192
   * - write (length 1)
     - 0
     - tail
     - header
   * - bad command (kind 3, length 1)
     - 0
     - tail (bad_command)
     - header

An error response for a read tag (disabled or reset) is a three-FLIT read response with zero data and the
error bit. For a write tag it is a one-FLIT write response with the error bit.


Link request port
=================

``link_req_ready`` is a register output and does not depend on the FLIT presented in the same cycle. The
port holds up to two accepted FLITs. The distributor decides on a read or a bad command at its FLIT. It
takes a write's header FLIT without any check and admits the write, with all its checks, at its data FLIT.
A read or a write is admitted when all of the following hold:

* the slot ``tag[7:0]`` of its tag is free,
* its vault accepts requests, the vault's header FIFO has room, its staging FIFO has three FLITs (read)
  or one FLIT (write) not yet reserved, and for a write a pool entry is free,
* admission is open (no reset, flush or recovery in progress, ``LINK_STATUS`` bit 0).

A vault accepts requests while its ``VAULT_ENABLE`` bit is set, its sleep request is low and its
``ctl_asleep``, seen through a synchronizer, is low. A waking vault is therefore served again from about the
time of its SRX, and its requests wait in its header FIFO until after PREA. A request for any other vault
(disabled, going to sleep or asleep) and a bad command need only the tag slot, which they take like any
request, and are answered with an error response. A refused write still takes its data FLIT.

A tag slot is taken at admission and freed when the header FLIT of the tag's response is sent on
``link_rsp_``. The link issues tags in arrival order modulo 512, so at most 256 admitted tags are outstanding
and at most two more wait in the port, and no live tag is reused. The first tag after a CLK_Q reset may have
any value. Each request accepted at ``link_req_`` gets exactly one response, except the requests that a CLK_Q
reset ends.


Link response port and credits
==============================

The packer holds ``LINK_CREDITS`` (32) FLIT credits after a CLK_Q reset. Each FLIT sent takes one credit,
and each bit of ``link_rsp_credit`` that is high returns one, so 0 to 2 return per cycle. The link returns
one credit for each FLIT it has received and no more. The port has no ready signal.

* ``link_rsp_valid[1]`` is high only with ``link_rsp_valid[0]``, and ``link_rsp_flit0`` precedes
  ``link_rsp_flit1``. The FLITs sent form one stream in the order cycle by cycle, lane 0 then lane 1.
* The FLITs of one response are consecutive in that stream and leave in consecutive lane slots, with no
  other FLIT and no empty slot between them.
* A response starts only when the credits cover all of its FLITs.
* Two responses that start in the same cycle are ordered by age: lane 0 carries the older tag.

Apart from the last rule, the order of responses at the link is free. The packer sends the oldest
eligible response first, but a testbench cannot see eligibility and must match responses by tag.


Vault ports
===========

Request port
------------

``req_`` is a valid/ready port, and a presented header stays unchanged until it is taken. ``req_ready`` is
a register output. The vault takes one header per transfer, and it accepts at most one read every three
cycles: after a read is taken, ``req_ready`` is low at the next two edges. A waiting read that looks up
the read buffer again takes the place of a new read in this pacing, and ``req_ready`` is low while it
waits for its turn. ``req_ready`` is also low while:

* ``rst_v_n`` is low, and during the restart sequence after it,
* ``ctl_sleep_request`` was high at the edge before,
* the vault is in self-refresh or in the wake after it, from the edge at which SRE goes out to the edge at
  which PREA goes out, both included,
* the queue has no room for one more request, counting the requests on their way into it,
* a finished write response or miss response is waiting for ``rsp_`` and does not start in that cycle.

The tag is only copied into the response, so the vault places no rule on tags, and two requests with the
same tag are served independently.

Each request taken at ``req_`` gets exactly one response on ``rsp_``, except the requests that a CLK_V
reset ends.

Pool port
---------

For each write that it has taken, the vault reads the write's pool entry once. It raises
``pool_req_valid`` with ``pool_req_index`` and holds both until the transfer. The data returns with
``pool_data_valid`` exactly ``POOL_LATENCY`` (4) edges after the transfer edge, in request order, with no
backpressure. The vault requests only when its two-entry write buffer has room for the data. The vault
places no rule on pool indices, and two writes with the same index are served independently.

Response port
-------------

``rsp_valid`` is high in each cycle that ``rsp_flit`` carries a FLIT, at most one a cycle, with no
backpressure. The FLITs of one response are on consecutive cycles. A read that hits at its first look-up has
its last FLIT on ``rsp_`` at most 6 edges after the edge at which it was taken. A write's response follows the
write's second data beat on the DFI.

Control port
------------

``ctl_empty`` falls at the latest at the edge after a request is taken, and rises at the edge after the last
response FLIT of each request held has been sent and no pool read or DRAM burst is outstanding.

When ``ctl_sleep_request`` rises, the vault finishes the requests it holds, waits for all banks to be
precharged and ready, and issues SRE at least tRFC after its last REF. It issues no REF in self-refresh.
``ctl_asleep`` rises at the earliest at the edge after SRE, or later once the ECC counts last changed have
reached its ring node. It is high only in self-refresh and only when ``ctl_sleep_request`` was high at the
edge before.

Let f be the first edge at which ``ctl_sleep_request`` is low after it was high. ``ctl_asleep`` is low from
edge f + 1, and f + 1 is the last edge at which SRE can go out. If the vault has issued SRE, it issues SRX at
edge f + 2, waits tXS, issues PREA, and issues REF tRP later, with ``ctl_asleep`` low throughout. When a new
timing set is taken just before SRX, PREA or REF falls due, that command comes one cycle later. A sleep
request that returns during the wake does not stop the clock. The vault finishes the wake and then enters
self-refresh again as above. The clock may stop only while ``ctl_asleep`` is high.

``ctl_clock_request`` is a CLK_R register that is high while a copy of the timing registers or a clear of
the ECC counts is on its way to the CLK_V side. The vault's CLK_V must run while it is high.


DFI port
========

.. list-table::
   :header-rows: 1

   * - code
     - command
     - bank
     - address
   * - 0
     - NOP
     - 0
     - 0
   * - 1
     - ACT, activate
     - bank
     - row
   * - 2
     - RDA, read with auto-precharge
     - bank
     - column in bits 4:0
   * - 3
     - WRA, write with auto-precharge
     - bank
     - column in bits 4:0
   * - 4
     - PREA, precharge all
     - 0
     - 0
   * - 5
     - REF, all-bank refresh
     - 0
     - 0
   * - 6
     - SRE, self-refresh entry
     - 0
     - 0
   * - 7
     - SRX, self-refresh exit
     - 0
     - 0

Codes 8 to 15 are not issued, and unused address bits are zero.

A beat is 144 bits, ``{check1[7:0], data1[63:0], check0[7:0], data0[63:0]}``. Bits 71:0 carry word 2k and
bits 143:72 word 2k+1 of a block, so a block is two beats, words 0 and 1 first.

RDA at edge t
  The controller drives ``dfi_rddata_en`` high at edges t+tRL to t+tRL+3. The PHY returns four beats with
  ``dfi_rddata_valid`` at four consecutive edges, in the order of the ``rddata_en`` cycles, at a latency
  after ``rddata_en`` that the controller must not assume (the testbench uses 2 to 4 cycles). The first
  two beats are the requested block and the last two its partner (``column ^ 1``).

WRA at edge t
  The controller drives ``dfi_wrdata_en`` high with the block's two beats at edges t+tWL and t+tWL+1.

From the edge after the first one at which ``rst_v_n`` is low, the command is NOP and both enables are low.
Read beats that arrive for a read cut by a reset are ignored.


SEC-DED code
============

Each 64-bit word has eight check bits, a (72,64) Hamming code with overall parity.

* Codeword positions are 1 to 71. Data bit j (0 to 63) is at the j-th integer from 3 up that is not a power
  of two (3, 5, 6, 7, 9, ... 71). Check bit i (0 to 6) is at position 2\ :sup:`i`.
* ``check[i]`` (i = 0 to 6) is the XOR of the data bits whose position has bit i set.
* ``check[7]`` is the XOR of all 64 data bits and ``check[6:0]``.

To decode, the syndrome s is the recomputed ``check[6:0]`` XOR the stored one, and p is the XOR of all 72
stored bits.

.. list-table::
   :header-rows: 1

   * - s
     - p
     - result
   * - 0
     - 0
     - clean
   * - 0
     - 1
     - single error in ``check[7]``, data correct
   * - a power of two
     - 1
     - single error in check bit log2(s), data correct
   * - a data position (at most 71)
     - 1
     - single error, the data bit at that position is flipped back
   * - above 71
     - 1
     - uncorrectable
   * - not 0
     - 0
     - uncorrectable (double error)

A single error counts as corrected, including one in a check bit.

.. list-table::
   :header-rows: 1

   * - data
     - check[7:0]
   * - ``64'h0000000000000000``
     - ``8'h00``
   * - ``64'h0000000000000001``
     - ``8'h83``
   * - ``64'h8000000000000000``
     - ``8'hC7``
   * - ``64'h0123456789ABCDEF``
     - ``8'h9C``
   * - ``64'hFFFFFFFFFFFFFFFF``
     - ``8'hFF``

The vault decodes all eight words of each RDA, the partner block's too. Each word with a single error
adds one to the corrected count and each uncorrectable word one to the uncorrectable count. A hit does
not count again.


DRAM timing rules
=================

The timing registers hold, in CLK_V cycles, tRCD, tRP, tRAS, tRC, tRRD, tFAW, tRL, tWL, tWR, tRTP, tWTR, tRFC,
tREFI and tXS. The controller obeys these rules, with commands counted at the edge they are issued.

.. list-table::
   :header-rows: 1

   * - command
     - rule
   * - ACT to bank b
     - b is precharged and ready. At least tRRD after any ACT, at least tRC after the previous ACT to b,
       and at most four ACTs in any tFAW consecutive cycles.
   * - RDA, WRA to bank b
     - b is active, at least tRCD after its ACT. One RDA or WRA per ACT.
   * - auto-precharge
     - starts at max(ACT + tRAS, RDA + tRTP) for a read and at max(ACT + tRAS, last write beat + 1 + tWR)
       for a write. The bank is ready for ACT tRP after that.
   * - data bus
     - read beats occupy t+tRL to t+tRL+3 as seen at ``rddata_en``, write beats t+tWL and t+tWL+1. Beats
       do not overlap, an RDA comes at least tWTR after the last write beat, and at least one idle cycle
       separates read beats from write beats.
   * - PREA
     - all banks are idle tRP later. An open bank needs tRAS since its ACT.
   * - REF
     - all banks precharged and ready. Only NOP for tRFC after it. Outside self-refresh, REFs are at most
       2 x tREFI apart.
   * - SRE
     - all banks precharged and ready, at least tRFC after the last REF. Only SRX after it.
   * - SRX
     - legal in any state, also inside the tRFC after a REF or the tXS after an earlier SRX, and a no-op
       outside self-refresh. Only NOP for tXS after it.

The refresh interval is measured from SRX to the first REF after it. An interval that contains a CLK_V
reset is not checked, and the REF of the restart sequence starts a new one. A write burst cut by a CLK_V
reset leaves that block's contents undefined.

Software programs values no larger than the reset values, which are the slowest legal timing, with tRL and tWL
of at least 1, tREFI of at least 150 and at least 4 x tRFC, and tXS + tRP of at most 2 x tREFI - 4. The other
values may be 0. The testbenches program short values by the ring, for example tRCD 6, tRP 6, tRAS 14, tRC 20,
tRRD 2, tFAW 10, tRL 6, tWL 4, tWR 6, tRTP 3, tWTR 3, tRFC 40, tREFI 400 and tXS 48.

A new set of values is taken only outside the restart sequence, with no row open, no read or write data
pending and no activate choice held. While a set is pending the vault issues no ACT, so such a gap comes
soon, and it issues no command in the cycle after the set is taken.

After a CLK_V reset the vault runs the restart sequence on the reset values. SRX comes two edges after the
first edge at which ``rst_v_n`` is high, PREA once tXS has passed, and REF tRP after PREA. ``req_ready``
is first high tRFC + 1 edges after that REF.


Register ring
=============

A frame is two 16-bit words on two consecutive cycles with valid high, and frames are separated by at
least one idle cycle. Word 0 is ``{op[1:0], hop[5:0], register[7:0]}`` and word 1 is the data.

.. list-table::
   :header-rows: 1

   * - op
     - meaning
   * - 0
     - write request
   * - 1
     - read request
   * - 2
     - write acknowledge
   * - 3
     - read response

Each node registers each word once, one CLK_R cycle per node. A request with hop 0 is taken by the node.
A write stores word 1 in the register and leaves as op 2 with the same word 1. A read leaves as op 3 with
word 1 replaced by the register's value. A request with any other hop leaves with hop - 1. Acknowledges
and responses pass unchanged. A single valid word between idle cycles is not a frame: a node takes no
action on it and the driver ignores it at the ring output.

The vault is one node, hop 0 at its ports. In the quadrant the order is ``ring_in_``, the top node
(hop 0), ``u_vault0`` (hop 1) and so on to ``u_vault7`` (hop 8), then ``ring_out_``, nine CLK_R cycles from
input to output. A frame that reaches a node in reset is lost.

Registers are 16 bits. Bits beyond a field read zero and ignore writes, unknown registers read zero and
ignore writes, and writes to read-only registers are ignored except where stated. All requests are
acknowledged.

Vault registers
---------------

.. list-table::
   :header-rows: 1

   * - address
     - name
     - width
     - access
     - reset
   * - ``0x00``
     - tRCD
     - 6
     - read, write
     - 14
   * - ``0x01``
     - tRP
     - 6
     - read, write
     - 14
   * - ``0x02``
     - tRAS
     - 6
     - read, write
     - 28
   * - ``0x03``
     - tRC
     - 6
     - read, write
     - 42
   * - ``0x04``
     - tRRD
     - 6
     - read, write
     - 6
   * - ``0x05``
     - tFAW
     - 6
     - read, write
     - 24
   * - ``0x06``
     - tRL
     - 6
     - read, write
     - 16
   * - ``0x07``
     - tWL
     - 6
     - read, write
     - 10
   * - ``0x08``
     - tWR
     - 6
     - read, write
     - 16
   * - ``0x09``
     - tRTP
     - 6
     - read, write
     - 8
   * - ``0x0A``
     - tWTR
     - 6
     - read, write
     - 8
   * - ``0x0B``
     - tRFC
     - 10
     - read, write
     - 280
   * - ``0x0C``
     - tREFI
     - 16
     - read, write
     - 3120
   * - ``0x0D``
     - tXS
     - 10
     - read, write
     - 300
   * - ``0x10``
     - ECC corrected count
     - 16
     - read, write clears
     - 0
   * - ``0x11``
     - ECC uncorrectable count
     - 16
     - read, write clears
     - 0

A write to any timing register starts a handshake that copies the whole set to the CLK_V side. A written set
is in use from 20 CLK_R cycles after its write acknowledge leaves ``ring_out_``, or from the end of the
restart sequence if that is later. After a CLK_V reset the node copies the set again by itself, so the vault
returns to the programmed values without software. A CLK_R reset alone starts no copy.

The ECC counts saturate at ``0xFFFF``. They are kept in CLK_V, cleared by a CLK_V reset and not by a CLK_R
reset, and copied to the node by a free-running snapshot. While the vault's clock runs, a change is seen by
a read at most 16 CLK_R cycles later, and after a CLK_R reset the registers read zero until the first
snapshot. A write of any value to either register clears both, and the clear is seen within the same
16 cycles.

Quadrant registers
------------------

.. list-table::
   :header-rows: 1

   * - address
     - name
     - width
     - access
     - reset
     - meaning
   * - ``0x00``
     - ``VAULT_ENABLE``
     - 8
     - read, write
     - ``0xFF``
     - bit N enables vault N
   * - ``0x01``
     - ``VAULT_AWAKE``
     - 8
     - read
     - ``0x00``
     - bit N: vault N's gate is open and its ``ctl_asleep`` is low, through a synchronizer
   * - ``0x02``
     - ``ERROR_RESPONSES``
     - 16
     - read, write clears
     - 0
     - error responses made by the distributor (disabled, reset, bad command), saturating at ``0xFFFF``,
       kept in CLK_Q and cleared by a CLK_Q reset
   * - ``0x03``
     - ``LINK_STATUS``
     - 1
     - read
     - 0
     - bit 0: admission is open

``VAULT_AWAKE``, ``ERROR_RESPONSES`` and ``LINK_STATUS`` follow the logic within 16 CLK_R cycles.


Where requests meet
===================

The outcomes below are what a testbench checks. The basic data rule is that a read returns its block as
left by every write to that block accepted before it, and by no write accepted after it. At the quadrant,
"accepted" is the order at ``link_req_``, and at the vault it is the order at ``req_``. Two requests to the
same block always go to the same vault.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - meeting
     - outcome
   * - two writes to one block
     - applied in acceptance order, so the block holds the later data. The order of their responses is
       free.
   * - a write, then a read of the same block
     - the read returns the write's data (or a later write's, if one was accepted before the read).
   * - a read, then a write to the same block
     - the read returns the data from before the write. The write is not issued before the read has been
       answered from the read buffer or its fill is done.
   * - two reads of one block
     - both return the block's data under the data rule. Their order, and whether they share a DRAM
       access, are free.
   * - a read of one half and a write to the other half of a pair
     - no data effect on the read. A read does not pass an older write to either half, and a write waits
       for an older read of either half as above. A later read of the written half returns the write's
       data, however the two met.
   * - a fill and a write to the filled block
     - the block is not installed if the write was pending when the read was issued or was accepted
       before the install, whatever their relative age (the R3 and S1 cases of the design review).
   * - a read of the other half while a read of the pair is outstanding
     - the read waits for that fill. If it is linked at the RDA (it is the next request to the pair and two
       miss FIFO entries are free), the fill answers it with a miss response right after the first read's.
       Otherwise it looks up the read buffer again and is answered from it. A sequential stream gives one ACT
       per pair at six read-buffer entries. With fewer, a fill can replace the block before the look-up again,
       which then reads the DRAM.
   * - a linked read whose block has an uncorrectable word
     - the linked read's response carries the block as read and tail bit 1, as a read of its own would.
   * - a waiting read whose fill did not install
     - the block had an uncorrectable word, was dropped by a write, or was replaced or invalidated. The
       read is issued as an ordinary DRAM read, behind older and ahead of younger writes to its pair, and
       is always answered.
   * - a read of a block with an uncorrectable word
     - the response carries the block with the word as read and tail bit 1. The block is not installed,
       so a second read goes to the DRAM again.
   * - requests to one bank, or to one row in different pairs
     - each is one ACT and one RDA or WRA with auto-precharge. Their order is free, within the pair rules
       and the timing rules.
   * - two writes with one pool entry
     - cannot happen in the quadrant. An entry belongs to one write from admission until the vault has
       read its data, and is then freed. At the vault the index is not checked.
   * - two requests with one tag slot
     - the later one (tag T + 256) is not admitted until the header FLIT of tag T's response has been
       sent. At the vault tags are not checked.
   * - two responses in one CLK_Q cycle
     - the FLIT stream is lane 0 then lane 1. A response in progress continues on lane 0, and two
       responses that start together put the older tag on lane 0. Each response's FLITs are consecutive.
   * - responses of different vaults
     - free order, each response contiguous.
   * - a request to a disabled vault
     - answered by the distributor with an error response (tail bit 2) without reaching the vault. A
       write's data FLIT is accepted and discarded. Requests admitted before the distributor saw the bit
       fall are served normally, and any request admitted after the write acknowledge of
       ``VAULT_ENABLE`` has left ``ring_out_`` is answered with the error.
   * - a request to a vault that is enabled but going to sleep or waking
     - answered with an error response (tail bit 2), as for a disabled vault, until the vault accepts
       requests again. A request admitted 120 CLK_Q cycles or more after the wake's PREA on ``dfiN_`` (or
       after the write acknowledge of ``VAULT_ENABLE``, if the vault had not entered self-refresh) is
       served.
   * - a ring read of a gated vault's registers
     - returns the timing registers and the ECC counts as last counted, without waking the vault.
   * - a ring write to a gated vault's timing or count registers
     - the gate opens for the handshake and closes again. The vault stays in self-refresh.


Resets at the ports
===================

The minimum length of each reset is 80 ns (8 CLK_R cycles). At the vault, ``rst_v_n`` is low for at
least 64 CLK_V cycles and ``rst_r_n`` for at least 8 CLK_R cycles. A vault transfer sampled at the first
edge at which its reset is low is lost with the rest. At the quadrant a reset takes effect two cycles of
its clock after the pin falls and ends two cycles after the pin rises, so the ports accept transfers only
from the third cycle after the rise, and ring frames in the first two CLK_R cycles after it are lost. A
CLK_Q reset ends all transactions on the link. Both sides of the link drop their outstanding tags at the
falling edge of ``rst_q_n`` and restart their credits. Response FLITs at the first three CLK_Q edges at
which ``rst_q_n`` is low are ignored, and no FLIT follows until new requests are admitted.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - in flight
     - CLK_Q reset alone
     - CLK_V reset alone
     - CLK_R reset alone
   * - request not yet admitted
     - ended with the link
     - waits, ``link_req_ready`` is low until the flushes and the recovery are done
     - no effect
   * - write header taken, data FLIT owed
     - lost, does not reach the DRAM
     - admitted at its data FLIT once the link port opens again, and served normally
     - no effect
   * - header in a header FIFO
     - discarded, unless the vault took it before its read side saw the flush, in which case it is
       executed and its response dropped
     - discarded, answered with an error (reset)
     - no effect
   * - read held by a vault
     - executed, response dropped
     - lost, answered with an error (reset)
     - no effect
   * - write held by a vault
     - executed, the block holds the new data
     - lost, answered with an error (reset). The block holds the old or the new data, or is undefined if
       the burst was cut.
     - no effect
   * - response in a staging FIFO
     - discarded
     - discarded, answered with an error (reset)
     - no effect
   * - response in a candidate buffer
     - discarded
     - sent if complete. If not, discarded and answered with an error (reset).
     - no effect
   * - response being sent on the link
     - cut with the link's reset
     - completed
     - no effect
   * - error response waiting in the distributor
     - lost
     - sent
     - no effect
   * - ring frame
     - no effect
     - no effect
     - lost
   * - timing copy or count clear
     - no effect
     - completed after the reset, then the automatic copy
     - abandoned. The vault keeps the whole old set or takes the whole new one.
   * - a vault going to sleep, asleep or waking
     - kept. A gated vault stays in self-refresh.
     - restart sequence, then asleep again if its bit is still clear
     - ``VAULT_ENABLE`` returns to ``0xFF``, so all vaults wake

With all three resets together, everything in flight is lost, the tags end with the link, each vault runs
the restart sequence, and the registers hold their reset values. At the vault alone, a CLK_V reset loses
each request held with no response (a response partly sent is cut), and a CLK_R reset acts as in the
last column.

An access presented in the first cycle after a reset ends waits until its port is open and is then served
normally, except a ring frame at the quadrant as stated above. The link port opens after the flushes and
the distributor's recovery, and the vault's ``req_`` after the restart sequence.

A write outstanding at a CLK_Q reset leaves its block with either the old or the new data, whole. Each
tag outstanding at a CLK_V reset gets exactly one response, either its normal one or the error response
with tail bit 3.
