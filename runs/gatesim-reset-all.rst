=========================================
Gate-level reset_all on quadrant-route-5
=========================================

quadrant-signoff-7 failed the gate-level run ``test=reset_all`` on quadrant-route-5's final netlist from
seed 3 alone. The other three start states passed, and so did the synthesis netlist and the RTL.

.. code-block:: text

   BENCH FAIL 17704.72 ns disable vault 5: vault 5 request 3255 answered normally after request 2788 was answered disabled
   BENCH FAIL 17704.72 ns disable vault 5: vault 5 request 3255 answered normally after the change had settled

The failing check belongs to the last step of the run. Vault 5 is disabled in mid-traffic (``VAULT_ENABLE``
0xDF) and goes to sleep, and then CLK_V and CLK_R are reset together, which returns ``VAULT_ENABLE`` to 0xFF.
The bench splits vault 5's answers into a disabled window and a waking window at the number of requests
accepted at ``link_req_`` just before the reset. Within the first window, every answer after the first
disabled one had to be disabled.


Cause
=====

The run was repeated with its own build command on a copy of the bench that prints the link transfers,
vault 5's answers and, through probes into the netlist, the reset synchronizers, bit 5 of the ring node's
``VAULT_ENABLE``, the distributor's enable synchronizer, sleep request and recovery state, vault 5's
``ctl_asleep`` and the link port's registers. The copy fails in the same way. Cycles are the bench's CLK_Q
count.

.. list-table::
   :header-rows: 1

   * - CLK_Q cycle
     - event
   * - 15939
     - request 3255 (tag 183, a read of vault 5) enters the link port's skid register behind tag 182, a read
       of vault 0 that waits in the input register for its tag slot, and ``link_req_ready`` falls
   * - 15957
     - the bench ends the disabled window at 3256 requests, and ``rst_v_n`` and ``rst_r_n`` fall
   * - 15959
     - CLK_V reset synchronizer low
   * - 15962
     - the distributor leaves RUN and admission closes, with tags 182 and 183 still in the port
   * - 15987
     - ``VAULT_ENABLE`` bit 5 is set again at the ring node by the CLK_R reset
   * - 15989
     - the distributor's enable synchronizer is high and vault 5's sleep request has fallen
   * - 16039
     - CLK_V reset synchronizer high
   * - 16063 to 16347
     - the distributor walks the tag table, and answers tag 438, the holder of slot 182, with a reset error
       at 16066
   * - 16349
     - admission opens and tag 182 is admitted
   * - 16350
     - tag 183 is pushed into column 5's header FIFO, admitted normally 411 cycles after its acceptance
   * - 16850
     - normal response of tag 183 at ``link_rsp_``

The design does what the specification asks for. The distributor decides on a read at admission, and the
link port may hold two accepted requests that it has not yet decided on (document "MENTON-VC interface",
section "Link request port"). Under a CLK_V reset a request not yet admitted waits until the flushes and the
recovery are done, and a CLK_R reset returns ``VAULT_ENABLE`` to 0xFF, which wakes every vault (same
document, "Resets at the ports"). In acceptance order, a vault's answers may therefore change from disabled
to normal at either of the last two requests accepted before such a reset, however long they wait in the
port. The bench ended its disabled window at acceptance and not at admission, so its expectation was wrong
for those two requests. Equivalence of the final netlist with the synthesis netlist passed in
quadrant-signoff-7, and every data, tag and DRAM check of the failing run passed, so neither the netlist nor
the layout is at fault.

Only this start state failed because only here was a request for vault 5 among those waiting in the port when
the reset came. In the RTL run from the same seed the port held a single read of vault 3 (tag 61), which was
admitted in the next cycle. A trace of the link ports and the DFI commands of both runs is identical from the
seventh CLK_Q cycle, still inside the first reset, up to cycle 1110. At cycle 1111 the bench presents a
request to another vault while the responses and DFI commands stay the same. The two models therefore differ
in how the simulator hands the bench's random numbers to its processes, not in the design's behaviour, and
each model of the quadrant sees its own traffic from a given seed.


Fix
===

The link model has a new function, ``decided_requests()``, which is the number of accepted requests less
the two that the port may still hold. The disabled window of ``test=reset_all`` now ends there, so those two
requests fall into the waking window, which checks that vault 5's answers change from disabled to normal
once in acceptance order. The runs ``test=reset_r`` (vault 6 woken by a CLK_R reset alone) and
``test=gating`` (idle vault 2 woken by a ring write) end their disabled windows the same way, since a request
held in the port can be decided after the enable has returned there as well. The change draws no random
numbers, so every run keeps its traffic.

.. list-table::
   :header-rows: 1

   * - bench and design
     - runs
     - before
     - after
   * - bench of d436a7f with the fix, final netlist of quadrant-route-5, build command of quadrant-signoff-7
     - ``test=reset_all`` from seeds 1, 2 and 3 and from all ones
     - fails from seed 3
     - passes from all four
   * - the same
     - the other nine runs from the same four start states
     - ``test=one_vault`` fails from all four (0.453 to 0.456 FLITs per cycle), the others pass
     - the same
   * - RTL of this commit, ``signoff run signoff/quadrant.toml --only lock,design,bench``
     - all 15 runs
     - not run again
     - 15 of 15 pass, ``one_vault`` at 0.595

``test=one_vault`` fails on quadrant-route-5 because its netlist is of the RTL before linked reads. The
pending row of this miss is removed.


Not run
=======

The sign-off command's own gatesim check was not run again, since it needs the build of quadrant-route-5.
Its build and run commands were repeated on copies, with the fixed bench and the netlist unchanged. The
synthesis netlist was not run with the fixed bench, and no netlist of the current RTL exists yet. Coverage
and mutants were not run with the fixed bench. The disabled windows are now two requests shorter, so a
mutant that only their last two requests revealed would survive.
