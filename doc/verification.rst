Verification
============

The bench (``tb/pimc_tb.sv``) drives the block from stimulus files that the
model writes (``model/gen_cases.py``, ``tests/cases``) and compares every
corrected sample, counter and register read bit for bit with the model's
expected files. Each ``+test`` of ``design.json`` is one run, and sign-off
runs all twelve on the RTL (``bench``), on the synthesized and final
netlists (``gatesim``), with mutants drawn into the RTL (``mutants``) and for
coverage (``coverage``). Every run ends with a ``SUMMARY`` line that counts
its samples, stalls, host writes and snapshots. The figures below are from
``signoff run signoff/pimc.toml --only lock,design,bench,mutants,coverage``
at LANES 3, as sign-off builds the RTL.

Stalls with host traffic
------------------------

The runs ``stalls_a`` (``+seed=1``) and ``stalls_b`` (``+seed=2``) drive
random stalls together with host coefficient writes, commits and snapshot
reads under the workload. Their stall window covers cycles 1664 to 4608
(46 rounds). Inside it the host writes and commits coefficient sets, changes
the output shift, takes two snapshots and reads the frozen set, while the
bench adds random history reads that stall the pipeline once they have
waited 16 cycles. A run with a stall window fails unless stalled cycles,
stall reads, coefficient writes, correlation reads and a snapshot all fall
inside the window. That rule was seen to fail on a copy of the case with the
window moved after the coefficient writes.

=================== ========= ========= ======== ====== ============ ============ =========
Run                 Transmit  Corrected Stalled  Stall  Coefficient  Correlation  Snapshots
                    samples   samples   cycles   reads  writes       reads
=================== ========= ========= ======== ====== ============ ============ =========
``stalls_a``        368       368       19       42     74 (20 in    22 (6 in     2 (both
                                                        window)      window)      in window)
``stalls_b``        368       368       17       43     74 (20)      22 (6)       2 (2)
=================== ========= ========= ======== ====== ============ ============ =========

Both runs are bit-exact against the model on the RTL and, through sign-off's
``gatesim``, on the synthesized and final netlists.

Resets
------

Each reset is asserted alone in a run of its own. The first reset of every
run asserts both and is not counted. The core takes samples and requests
from the third rising edge after release (``interface.rst``).

============== ===================== ==================================== ====================================
Reset          Port                  In mid-traffic                       Access in the first cycle after it
============== ===================== ==================================== ====================================
``core_rst_n`` transmit and receive  ``core_reset``: 19 resets of 1 to    ``core_reset``: a branch-0 transmit
                                     20 cycles while samples run          and a receive sample on the first
                                                                          edge that takes samples, and
                                                                          receive samples on the edge before
                                                                          it, which are not seen
``core_rst_n`` AXI                   ``core_reset``: coefficient writes   ``core_reset``: a core-register read
                                     ended by a reset (SLVERR), host      started in the first cycle after
                                     reads during long resets             each reset of 1, 3, 4 and 8 cycles
``host_rst_n`` transmit and receive  ``host_reset``: both host resets     ``host_reset``: a transmit and a
                                     while samples run on every branch    receive sample in the first cycle
                                                                          after the first host reset
``host_rst_n`` AXI                   ``host_reset``: a held coefficient   ``host_reset``: a ``SCRATCH`` read
                                     write lost with the first reset, a   raised in the first cycle after the
                                     ``PARTNER`` response lost with the   first host reset
                                     second
============== ===================== ==================================== ====================================

In ``core_reset`` the first-cycle samples come from the case's random
placement of resets, and the LANES 4 case has no branch-0 transmit sample on
the first edge that takes samples. After the second host reset the AXI read
starts 8 cycles late.

Mutants
-------

Sign-off draws 30 mutants over all modules and 20 more in control logic.
The bench catches 28 of 30 (85% needed) and 19 of 20 (70% needed). Three
survive, and each is answered by a proof or an argument.

======= ============================================== ========================= ==========================================
Mutant  Change                                         Status                    Evidence
======= ============================================== ========================= ==========================================
3       ``u_coef.pipe_access`` loses its reset         proved unobservable       ``tb/formal/mutant3.sby``
4       ``u_tx_in.sequence_number`` loses its reset    proved in part            ``tb/formal/mutant4.sby`` proves the
                                                                                 receive side, the transmit side is argued
18      ``u_tx_in.queue_hit`` of slot 15 misses        killed by ``config``      a stale cross part is read back
22      ``u_tx_in.self_queued[0]`` misses slot 10      killed by ``config``      a second branch-0 sample is accepted
94      ``hist_bank0.pipe_landed`` set after idle      proved unobservable       ``tb/formal/mutant94.sby``
        cycles                                         within the arrival rule
101     the spill step of branch 3 hands over no pass  killed by ``config``      ``PASS_COUNT`` reads one short
106     a branch-3 close marker ORed into slot 11      killed by ``config``      wrong branch-3 outputs and counters
======= ============================================== ========================= ==========================================

``make formal`` runs the miters with SymbiYosys (about 7 minutes at two
threads). Each miter holds the original module against the mutated one,
written from the RTL by ``tb/formal/mutate.py`` with the exact change of the
draw, with the inputs free except for stated rules. ``abc pdr`` proves the
assertions at every depth. Each proof has a second task with one rule
removed, and that task must fail.

========== ====================== ================================================= =================================
Proof      Module                 Rules assumed                                     Task that must fail
========== ====================== ================================================= =================================
mutant3    ``pimc_coef``, both    no pipeline read and no stall while the core      ``stall_in_reset``
           banks                  reset is asserted
mutant94   ``pimc_sram_1p``       a stalled cycle has no read but the host's, and   ``long_stalls`` (a real trace:
                                  no three cycles in a row are stalled              a host read in the first of three
                                                                                    stalled cycles)
mutant4    ``pimc_rx``            each branch's label offset changes only in reset  ``offset_moves``
========== ====================== ================================================= =================================

For mutant 4 the transmit side is argued. ``pimc_sched`` and ``pimc_fir``
only copy the sequence number, and ``pimc_tx_in`` picks its per-branch
field registers by the label's low bit on write and read alike. A miter of
``pimc_tx_in`` did not finish within 15 minutes. For mutant 94, that the
lanes use a pipeline word in no other cycle is argued from the lane tables.
The proofs of mutants 3 and 94 take the scheduler's grants as rules.

The runs that kill mutants 101 and 106 are segments at the end of
``config``. One holds branch 3's corrected sample back with unmatched
samples of branches 1 and 2 so that its next sample spills in the cycle of
its estimate. Its timing (``SPILL_ESTIMATE_L3``) was read from a probe run,
and the LANES 4 cases leave that segment out.
