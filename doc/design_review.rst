Design review
=============

The plan was reviewed twice by reading, against the requirements, before
design work. Each finding below came with a concrete failing case, and the
plan or the specification was changed for each. The last column names the
bench run (``+test=`` of ``tb/pimc_tb.sv``) or the flow run that shows the
fix, and its state is kept in the README and in ``tb/pending`` or
``signoff/pending`` until it passes.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Under the neighbour map, branch 7's sample releases items 7 and 0 in
       one slot. With a shadow context filled from single-port banks the
       second item ends near 30 cycles, over the cap of 24.
     - critical
     - No shadow context. The lanes multiply from the read stream, work
       splits into a self part and a cross part, and the latency table
       counts the swap reads (spec, Latency).
     - ``latency``: neighbour, reverse and pairwise maps, even and odd
       indices, in-slot offsets, worst figure at most 24
   * - DR-2
     - A stall on the edge at which a read lands either overwrites the
       word before it or loses it to the host read in the stalled cycle.
     - major
     - A capture register at the macro pins and a one-word skid register
       behind it on every read port.
     - ``stall_offsets``: host reads at every offset of the history,
       coefficient and correlator streams, bit-exact, with the wrappers'
       assertions that no word is lost or used twice
   * - DR-3
     - A core reset released mid-round pairs branches across rounds for
       good, and one lost receive sample shifts every later pairing.
     - critical
     - Rounds counted at branch 0, samples ignored after reset until
       branch 0, and receive samples paired by time against the item's
       ready edge (spec, Receive side).
     - ``core_reset`` (release at every offset of a round, receive stream
       two rounds early) and ``rx_faults`` (one sample dropped)
   * - DR-4
     - The host commits set B and at once rewrites set A while a queued
       item of that branch still reads A.
     - major
     - Sets latched at acceptance, commit effective at a fixed core edge,
       and a write into a set in use held until its readers are done.
     - ``commit`` (branch 0, every cycle of a round) and ``stalls_a``
   * - DR-5
     - An output-shift write or a snapshot took effect at a point that
       depended on earlier stalls, so two runs with different stalls
       disagreed.
     - major
     - Every such decision is taken in logic that never stalls, and
       latched into the item (spec, Stall and Snapshot).
     - ``stalls_a`` and ``stalls_b``: same stimulus, two stall seeds, both
       bit-exact against the model
   * - DR-6
     - ``host_rst_n`` falls near the core edge during a held configuration
       write, and the core takes a valid with half the data cleared.
     - major
     - Registers that the other domain samples take a fully synchronous
       reset (spec, Clocks, resets and modes).
     - sign-off ``crossings`` with the reset scheme (pass), and the
       gate-level run of ``make gate-sim`` that steps the host reset across
       the core edge in 108 steps on the final netlist (pass, every step
       reads the new value; ``runs/route_first.rst``)
   * - DR-7
     - Macro input hold of 0.8 to 1.0 ns at the slow corner fails against
       flops at the pins, and repair at one corner leaves the other.
     - major
     - Macros clocked about 0.8 ns ahead of their channel flops, repair
       with both corners loaded, room for hold cells in the channels.
     - sign-off ``slack``, hold on the SRAM input pins at func/slow
       (+0.093 ns) and func/fast (+0.003 ns) on the routed layout, with the
       macros clocked 0.817 ns ahead (``runs/route_first.rst``)
   * - DR-8
     - The area estimate ignored the scan flop size and counted 2,500
       shadow-context flops.
     - minor
     - Shadow contexts removed, outline and lane count taken from the
       first full-size synthesis.
     - first synthesis report in ``runs/`` and the floorplan check in CI

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R2-1
     - The synchronized host reset still asserts asynchronously, so a held
       request can change inside the core's setup window, and the core
       reset can clear response registers between host edges.
     - major
     - A reset that is synchronous in assertion and release, from a
       two-flop synchronizer in the launching domain, on every crossing
       register and the logic that feeds it, in both directions.
     - ``host_reset`` and ``core_reset`` in RTL, and the DR-6 gate-level
       run (pass on the final netlist)
   * - R2-2
     - With pairing by oldest item, one missing receive sample lets
       estimate n pair with receive sample n + 1, and every later sample
       takes the previous round's estimate.
     - critical
     - Pairing by time against the ready edge, window 0 to 55 cycles.
     - ``rx_faults``
   * - R2-3
     - Under the reverse map slots 4 to 7 keep the lanes busy for 32
       cycles and produce 12 history words for a buffer of four.
     - critical
     - Self words written in the self part's own last cycle, cross words
       alone through a buffer of eight, a stall at seven entries, and the
       depth checked over every permutation map.
     - ``latency`` (reverse map) and the model's buffer sweep
   * - R2-4
     - With cross values stored in even-odd pairs, the two parities of n
       need different coefficient pairings, so one takes three lane cycles
       and the latency grows by two a slot.
     - critical
     - Each cross word holds the values of index i - 1 and i, in the bank
       given by bit 1 of i.
     - ``latency`` at even and odd indices, both lane counts
   * - R2-5
     - A partner sample that never comes leaves the item oldest in flight
       for good, blocks the branch's receive samples and holds the host's
       coefficient write forever.
     - major
     - A pending cross part closes at a new round, a repeat sample of the
       branch, or 64 cycles after the item's own sample, with a zero cross
       sum and a count.
     - ``config`` (transmit chain stops after branch 2 and restarts at
       branch 0)

After release 1.1
-----------------

These findings came from probe runs and from the first bench runs at
LANES 4 on the RTL of release 1.1 (tag ``v1.1``). Each failed there and
passes since the fix named in the row.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R3-1
     - Unmatched receive samples of branches 1 and 2 in every cycle hold
       branch 3's corrected sample back from the output register. Branch
       3's next sample, 10 cycles after its ready edge and before its
       estimate, finds the branch's one holding entry taken, waits in the
       shared spill entry and leaves uncorrected, and its pass is lost.
     - critical
     - Two entries per branch in receive order, each able to wait for its
       estimate, in place of one entry and the shared spill. A receive
       rule with the storage it needs (spec, Receive rule), and
       ``RX_OVERFLOW`` for a stream outside it (``pimc_rx``, d80283b).
     - ``config`` (probe segment), the bench's receive assertion in every
       run, the receive-rule segments of ``config`` and ``rx_faults``,
       random receive delays in ``stalls_b``, and ``tb/formal/rx_rule.sby``
   * - R3-2
     - A pass took its item's index, fill and correlation set from the
       branch's item registers when the correlator granted it. A sample
       corrected late in its window, with lower branches' passes ahead of
       it, could be granted after the branch's next item had become
       ready, and its pass then went to the new item's taps.
     - major
     - The pass keeps the item's fields from the cycle in which its sample
       is corrected (``pimc_rx``, d80283b).
     - ``rx_faults`` (late-pass segment), at LANES 3 and 4
   * - R3-3
     - A coefficient write held across a host reset is still waiting in
       the core when the next core-domain read arrives. Its acknowledge
       answers the read, which returns 0 and is never carried out
       (``host_reset`` at LANES 4, stim.txt line 198).
     - major
     - The host side accepts no core-domain access while the core still
       works on a window request (``pimc_host``, c2666e8).
     - ``host_reset`` at LANES 4 (``make bench-lanes4``)

After release 1.2
-----------------

R4-1 came from a probe build of the bench that read the pass queue's
count, and from random streams of the rules on the RTL of release 1.2 (tag
``v1.2``). It failed there at LANES 4 and passes since the fix named in the
row. R4-3 came from a check of the count's facts on the correlator's RTL of
release 1.3 (tag ``v1.3``), and R4-4 from a search for an inductive proof of
the bound on the RTL of 60eb8cf, which found a stream that breaks it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R4-1
     - Every branch pairs with branch 3, receive samples come late and
       early in turn so that the passes of two rounds meet, and back-to-back
       host reads of history bank 1 force a stall whenever one has waited 16
       cycles. At LANES 4 the pass queue of 16 fills and drops 3 passes, so
       ``PASS_COUNT`` and the correlation sums miss updates that the model
       makes (``config``, first segment). The count of the specification
       allows up to 41 waiting passes at round ends, and up to 52 within a
       round (57 proved on its counter model), at either lane count.
     - major
     - A pass queue of 64 entries, a margin of 23 over the count, with its
       head entry in a register so that the selection among 64 entries ends
       in a flop (``pimc_corr``, 994d5a5 and 7f98bb5), and ``PASS_PEAK``
       (0x0118) with the deepest fill since core reset. The cost is 504
       flops (8,435 to 8,939, of which the RTL declares 454), 890 logic
       cells (66,022 to 66,912), 2.9% of standard-cell area and 1.2 points
       of utilization on the frozen outline (56.0% to 57.2%, the listed
       miss of ``flow/pending``), and 2.5 mW of clock power at typical
       (``runs/release13.rst``). Latency (20 cycles on the workload, 22 on
       the worst map), throughput (15.36 Msps) and the west-edge port
       registers do not change, since nothing in the pass's path to the
       queue or in the lanes changes.
     - ``config`` (first segment), the bench's pass-queue check in every
       run (``PASS_DROPPED`` zero and ``PASS_PEAK`` at most 57), and the
       local facts of ``tb/formal/pass_queue.sby`` and the counter model
       of ``tb/formal/pass_queue_bound.sby``. The bound is not proved on
       the RTL, whose flight list can fill (R4-3).
   * - R4-2
     - The requirements accept 3 to 5 lanes. At LANES 5 the RTL of release
       1.2 gives the scheduler the lane table of LANES 3 (its ``else``
       branch), Verilator builds it with an out-of-range warning only, and
       synthesis stops at an index of ``pimc_fir`` past the four
       coefficients a cycle. No table for five lanes can exist with these
       macros, and nothing said so.
     - major
     - The top level stops elaboration for a lane count other than 3 and
       4, since five lanes need 15 coefficient words a sample and the two
       coefficient banks give 12 in six lane cycles (``doc/spec.rst``,
       Parameters).
     - ``make bench-lanes5`` fails at its build, a miss listed in
       ``flow/pending``
   * - R4-3
     - The count of R4-1 assumes a read in every free cycle in which the
       correlator holds a pass. The update stage takes a pass every other
       cycle, so the flight list of 8 (7 passes in flight) filled after 12
       reads of a run of free cycles. A stream of the count's facts that
       alternates a round ending in 16 free cycles with a round blocked by
       the carried lane and buffer budget reads about 6 passes a round
       against 8 and drops a pass in cycle 916
       (``tb/formal/pass_queue_corr_bound.sby``, ``alternating_depth8``),
       and 509 of 20,000 random streams of those facts drop passes. No
       stream through the whole design is known to do so: while all eight
       branches send, the lanes leave runs of at most 8 free cycles, and a
       probe build filled the list for 9 cycles with passes waiting but
       dropped nothing.
     - major
     - A flight list of 16 (15 passes in flight), so that a run of 29 free
       cycles gives 28 reads (``pimc_corr``, 60eb8cf). The cost is 469
       flops (8,939 to 9,408), 3.6% of standard-cell area at the floorplan
       and 1.3 points of utilization on the frozen outline (57.2% to
       58.5%), and the list's words crowded the coefficient channel's
       mouth, where run R4's layout failed sign-off. With a density limit
       of 45% over each channel's mouth, run R5's layout passed
       (``runs/release13.rst``).
       Latency, throughput and the west-edge port registers do not change
       in the bench, since the flight list lies behind the queue.
     - ``alternating`` (within 57 for 1,000 cycles) and
       ``alternating_depth8`` (drops) of
       ``tb/formal/pass_queue_corr_bound.sby``, ``make queue-streams``
       (20,000 streams, none drops, deepest fill 49, and 509 drop with the
       list of 8), the flight segment of ``config`` and the bench's
       pass-queue check in every run. The bound itself is proved on the
       counter model only (``doc/spec.rst``, Pass queue depth).
   * - R4-4
     - The flight list of 16 is not enough for the count's facts either.
       Those facts let a run of free cycles span two rounds: the last 5
       cycles of one and the first 26 of the next, with the rounds between
       blocked by the lane and buffer budget down to 0 to 8 free cycles.
       The list is full after 28 reads of such a run, so five rounds give
       37 reads against 40 arrivals and 41 free cycles. On the
       correlator's RTL of 60eb8cf the queue passes 57 in cycle 1428 and
       drops a pass in cycle 2132 (``tb/formal/pass_queue_corr_induct.sby``). No stream
       through the whole design is known to do so, for the reason given in
       R4-3.
     - major
     - A flight list of 32 (31 passes in flight), sized from the lane
       budget. A stretch of cycles over which the list never empties
       holds at most 28 passes (``doc/spec.rst``, Pass queue depth), so the
       correlator asks in every free cycle in which it holds a pass, as
       the count assumes (``pimc_corr``, c1f3f2d, with a one-hot head at
       a974855 for timing). The cost is 961 flops
       (9,408 to 10,369), 4,000 cells of the synthesized netlist (140,590
       to 144,590) and 2.2 points of utilization on the frozen outline
       (58.5% to 60.7%, the listed miss of ``flow/pending``), at run R8's
       synthesis and floorplan. Latency (20 and 22 cycles), throughput
       (15.36 Msps) and the west-edge port registers do not change in the
       bench, since the list lies behind the queue. Its layout passes
       sign-off as release 1.4 (setup +0.039 ns, hold +0.029 ns at slow,
       ``runs/release14.rst``).
     - ``run_induct`` and ``run_induct_lanes4`` of
       ``tb/formal/pass_queue_corr_bound.sby`` prove by 4-induction on the
       correlator's RTL at LANES 3 and 4, under the count's facts, that the
       queue never passes 57 and never drops a pass. ``bound_stream``,
       ``drop_stream`` and ``run_stream`` of
       ``tb/formal/pass_queue_corr_induct.sby`` hold on the RTL and fail
       on a copy with the list of 16 (``make formal``), and ``make
       queue-streams`` drops nothing in 20,000 streams with the list of 32.
       The bench's pass-queue check runs in every run.
