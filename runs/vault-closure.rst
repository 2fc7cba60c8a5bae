=====================================================
Vault on the five-entry miss FIFO (vault-route-2 to 4)
=====================================================

These runs take the vault's RTL of 5e10fc0 (five-entry miss FIFO) from synthesis to GDS and sign-off. Each
fixed what the one before showed. All ran with six or eight threads beside the quadrant's runs.

Register names
==============

vault-signoff-2 had found 110 registers whose next states differed from the RTL while the netlist equalled its
synthesis. The cause was the naming, not the logic. Before synthesis does anything else, Yosys merges each
small register array's constant-index ports, and its port widening then packs several entries into one word.
The synthesis log showed it:

.. code-block:: text

   Widening base width of memory open_tag_q in module mvc_vault_scheduler$mvc_vault.u_scheduler by factor 2.
   Widening base width of memory pool_q in module mvc_vault_request_queue$mvc_vault.u_queue by factor 8.

``pool_q`` (16 entries of 7 bits) came out as two 56-bit words, so the netlist's ``pool_q[1][0]`` was the RTL's
entry 8, bit 0. The synthesis script now maps arrays word by word (``memory -nowiden``) before coarse
synthesis. Thirteen arrays were affected. Synthesis fell from 22,402 to 21,575 cells, and the ``rtl`` check
passes (vault-signoff-3, 6 of 6 items; 19 of 19,807 points rest on 20,000 random cycles).

Global routing
==============

The first run on this RTL (vault-route-2 before its fixes) kept global routing in its extra iterations for
over 30 minutes, with M2 and M3 kept back at 0.4 and 0.3 and then at the plain 0.25. The congestion report of
a routing pass without extra iterations showed two hot spots:

* a column near x = 44 um where the double-spaced root nets of the 102 gated subtrees crossed, at up to ten
  times the column's capacity (capacity 20, usage 212 in one GCell);
* the south-west corner by the ``pool_data`` pins, at 81% cell area, where the port buffers added after
  placement and 186 hold buffers joined 192 port registers.

Taking the non-default rule off the tree's nets removed the first. The second needed more than track
capacity: raising the vertical share of M3 and M5 (the vault's only vertical layers) to 90% left 339 GCells'
overflow after 30 iterations. The port buffers are now inserted ahead of the global placer, which counts them
in its density and routability estimates. With the three changes global routing finished in 132 s with no
overflow, and detailed routing took 18 minutes from 10,783 violations to none (vault-route-1: 108 minutes).

Global routing used 51.5% of M2, 47.4% of M3, 23.3% of M4, 10.9% of M5 and 0.4% of M6.

Sign-off of vault-route-2 (vault-signoff-3)
===========================================

SIGNOFF FAIL with 24 checks passed. Every check of function, logic and layout passed: design, bench,
coverage (99.3% lines, 98.7% branches), mutants (90% and 85%), gatesim (18 of 18, after the bench's fix
below), equiv, rtl, structure, crossings (141), grid, routing, DRC (stock markers only), LVS, IR (0.22%),
power (6.23 mW). Three failed:

.. code-block:: text

   FAIL  electrical   port_buffers: 4 ports meet logic with no buffer or pad between: scan_out[0], ...
   FAIL  slack        hold/func/FF: -0.000815 ns, dfi_address[1]$_SDFF_PN0_/QN to u_read_buffer.data_q[0][68]$_DFF_P_/SI
   FAIL  clocks       slew/func/TT: 81.484 ps (at most 60), ctl_clock_request$_SDFF_PN0_/CLK; 2 of 6489 pins over

* The scan ports are connected by the stitching after global placement, so the buffers inserted ahead of the
  placer miss them. The placement step now buffers them: ``buffer_ports -inputs`` leaves a buffered input
  alone, and the scan outputs get a buffer at their pins by script, since ``buffer_ports -outputs`` would
  buffer every output a second time.
* Hold is repaired 10 ps beyond zero in the vault, from 5 ps.
* The tree builder hung two CLK_R flops at the south edge on a leaf of the ring node's cluster 76 um away.
  Clock wires over 40 um are now buffered after the tree.

The gate-level bench had failed at the first CLK_V edge of every run from random start states
(vault-signoff-2). The bench set its "previous edge in reset" flag at time zero, so it checked the outputs at
the run's first edge, the one that applies the synchronous reset. It now checks from the second edge.

The sign-off clock figures of this run read 258 ps mean CLK_V arrival at SS and ``clock_skew_ns`` 122 ps.

vault-route-3 and its sign-off (vault-signoff-4)
================================================

vault-route-3 repeats the vault from placement with the three fixes above. A run between the two
(vault-route-2 with the scan port buffers and the 10 ps hold margin) was stopped in detailed routing once
vault-signoff-3 had shown the clock slew.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - global placement and stitching
     - 176 s
     - port buffers placed with the logic, four chains
   * - placement repair
     - 39 s
     - scan ports buffered
   * - clock tree and repair
     - 213 s
     - CLK_V +24.8 ps at SS
   * - global routing and repair
     - 113 s
     - no overflow, CLK_V +18.8 ps
   * - detailed routing
     - 1,677 s
     - 11,151 violations after the first pass, none after the seventh
   * - fill and extraction
     - 63 s
     - 28,709 placed cells, 4,598 um\ :sup:`2`, 70.1% of the core

vault-signoff-4 reads SIGNOFF PASS, 27 checks passed:

.. code-block:: text

   PASS  slack        setup +16.6 / +107.1 / +147.5 ps, hold +14.6 / +14.1 / +4.6 ps (func, SS/TT/FF)
   PASS  clocks       clock_latency_ns 0.256, clock_skew_ns 0.150, clock_slew_ps 25.3
   PASS  electrical   every digital port has a buffer
   PASS  ir           0.218% (1.53 mV)
   PASS  power        6.28 mW
   PASS  mutants      27 of 30 and 17 of 20 caught
   SIGNOFF PASS vault: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

The slack line is condensed from the check's figures. Shift hold is +10.6 / +13.7 / +4.6 ps. The project's own
reports on this layout read 7.06% hold buffers by area (limit 8%), 0.5% SLVT cells, 57.7% utilization at the
floorplan, and CLK_V from 214.8 to 286.0 ps at SS over 6,210 registers (71.2 ps of spread). Sign-off's
``clock_skew_ns`` of 150 ps is a different measure, and the two are not yet reconciled.

Mutant survivors
================

Three mutants of the sign-off draw survive. A bench check added after this run (``test=ring``, a timing copy
written under a backlog of held requests, which must be taken within 64 CLK_R cycles) fails on survivor 29
when the check's own mutant build is run by hand with the new bench. Survivor 13 changes only the pacing of a
request with command 0, which the interface never sends to a vault, so no test from the specification
reaches it. Survivor 27 (``slot_q[11]`` cleared on insert) is taken to be equivalent, since the slot bit is
written again when the write's data arrives and before any use. That is an argument from reading the RTL and
an instrumented run, not a proof.

Gate-level scan and reset on vault-route-3
==========================================

The project's own scan shift and four-state reset simulations ran on the final netlist that vault-signoff-4
exported (``make gatesim-scan-vault gatesim-reset-vault`` with ``GATESIM_VAULT_NETLIST`` set to it).

.. code-block:: text

   GATESIM PASS reset vault: no unknown control output in 4000 CLK_V cycles after reset
   GATESIM chain 0: 1621 cycles, inverting, 747 bits checked
   GATESIM chain 3: 1621 cycles, inverting, 747 bits checked
   GATESIM PASS scan: 4 chains shift their pattern with the traced length and polarity

Their bad-input cases (``make gatesim-bad``) were not rerun on this netlist.

Mutant survivors
================

A later run of the mutants check on the bench of this commit (``--only lock,design,bench,mutants``) caught 28
of 30 in the full draw and 17 of 20 in the control draw (102 equivalent); survivor 29 is now caught by
``test=ring +seed=2``. No test was added for the five that survive, because none of them changes an outcome
that the specification defines.

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - why no test kills it
   * - 13
     - ``req_header[45]`` stuck at 1 in the queue's read decode
     - differs only for command 0, which the distributor answers itself and never sends to a vault; the
       interface defines no outcome for it at ``req_``
   * - 27
     - ``slot_q[11]`` cleared on insertion
     - the slot is read only for a write's column command, and a write is activated only after its data
       has arrived, which sets the slot in both designs
   * - 95
     - age bits of entries 3 and 5 written without ``stage_insert``
     - written only while entry 3 is empty, where every use is masked by its valid bit; the next insertion
       writes the same values in both designs
   * - 99
     - the clear handshake's source not busy during the acknowledge
     - a second count clear within two CLK_R edges gets a one-cycle request, which is still eight CLK_V
       cycles at the specified clocks; differs only with CLK_V slower than CLK_R
   * - 109
     - the clear handshake's held data loaded in every cycle but the start
     - the held data is the constant 1

27, 95 and 109 were also run as k-induction or PDR proofs (SymbiYosys) on the module alone with free inputs,
which passed; those scripts are not in the repository. 99 was probed with two clear frames at spacings of 0
to 13 CLK_R cycles, with the clock running and gated, and the ring reads matched the clean design.

The same probe found that a count clear to a gated vault lowers ``ctl_asleep`` briefly on the clean design,
without a self-refresh exit, until a snapshot taken after the clear reaches CLK_R. The interface says that
the gate opens for the handshake and closes again and that the vault stays in self-refresh, and does not say
whether ``ctl_asleep`` may drop. No bench run clears the counts of a gated vault, so nothing fails today;
the point is open.
