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

Release 1.2
-----------

In the release run of release 1.2 (run I, ``make signoff`` from a clean
checkout of 48fa2ea, ``runs/release12.rst``) sign-off's ``bench`` passed
all twelve runs on the RTL, ``gatesim`` passed all twelve on the
synthesized and the final netlist from three random starts and from all
ones (24 of 24 items), ``mutants`` caught 27 of 30 and 19 of 20, and
``coverage`` reached 99.6% of lines and 98.8% of branches. The receive
cases, the receive assertion, the late-pass and reset segments are part of
those runs, so they pass on the RTL and on the final netlist. ``make
bench-lanes4`` passes the twelve runs at LANES 4 (CI). The sections below
record each piece at the commit on which it was made.

Release 1.4
-----------

In sign-off's run on the release layout (run R12, ``signoff run
--record``, ``runs/release14.rst``), on the RTL of a974855 with the
flight list of 32, ``bench`` passed all twelve runs on the RTL,
``gatesim`` passed all twelve on the synthesized and the final netlist
(24 of 24 items), ``mutants`` caught 26 of 30 (one more proved equivalent)
and 19 of 20, with the survivors 1, 3, 4, 30 and 95 of earlier releases,
and ``coverage`` reached 99.8% of lines and 99.0% of branches. The
pass-queue check runs in every run, so the directed segments and the
assertion pass on the RTL and on the final netlist. The release run (run
R13, ``runs/release14.rst``) gave the same results.

Release 1.3
-----------

In sign-off's run on the release layout (run R1, ``signoff run --record``,
``runs/release13.rst``) ``bench`` passed all twelve runs on the RTL,
``gatesim`` passed all twelve on the synthesized and the final netlist
(24 of 24 items), ``mutants`` caught 26 of 30 (one more proved equivalent)
and 19 of 20, and ``coverage`` reached 99.8% of lines and 99.0% of
branches. The pass-queue check is part of every run, so the directed
segment of R4-1 and the assertion pass on the RTL and on the final
netlist. The deepest fill in sign-off's runs is 13 (``config``, LANES 3),
and ``make bench-lanes4`` reaches 17 in ``config``. The release run
(run R3, ``make signoff`` from a clean checkout of dd95ac6) gave the same
results.

Release 1.3: pass queue
-----------------------

Release 1.3 sizes the correlator's pass queue from a count of the passes
that a stream inside the rules can leave waiting (``doc/spec.rst``, Pass
queue depth, design review R4-1). Every run now reads ``PASS_DROPPED`` and
``PASS_PEAK`` after its traffic, prints ``FIGURE pass_queue_peak`` and fails
when a pass was dropped or the queue filled beyond 57, the bound that the
count's counter model is proved to keep (the table's 41 until 60eb8cf). A core
reset clears ``PASS_PEAK``, so ``core_reset`` reports the fill since its
last reset.

The first segment of ``config`` drives the worst stream that a search of
random streams found. Every branch pairs with branch 3 at LANES 4, and at
LANES 3 the partners of branches 0 to 7 are 5, 7, 4, 6, 4, 6, 1 and 5,
which gave the deeper queue there. Receive samples
come 47 cycles (LANES 3: 53) after their ready edge and at it in turn, and
back-to-back host reads of history bank 1 force a stall whenever one has
waited 16 cycles, for 32 rounds. On the RTL of release 1.2 (d17a051) with
the cases and bench of this release, ``config`` at LANES 4 dropped three
passes::

    ERROR config: cycle 15217: stim.txt line 3078 (AXI_READ 0138, started at
      cycle 15208) expected 0000045c under mask ffffffff, got 00000459
    ERROR config: cycle 15239: stim.txt line 3079 (AXI_READ 013c, started at
      cycle 15232) expected 00000000 under mask ffffffff, got 00000003
    ERROR config: pass queue overflowed: PASS_DROPPED reads 3 at the end
    ERROR config: read of PASS_PEAK ended with SLVERR

At LANES 3 the same RTL filled the queue to 13 and dropped nothing, so there
it failed only on the missing ``PASS_PEAK``. The count allows 41 at either
lane count, so it does not exclude a drop at LANES 3 with 16 entries, and no
stream that we drove made one.

The check was also seen failing on this release's RTL with a queue cut to 8
entries (``stalls_b``: ``pass queue overflowed: PASS_DROPPED reads 1 at the
end``) and with the bench's bound lowered to 10 (``config`` at LANES 3:
``pass queue filled to 13, deeper than the 10 the rules allow``).

Deepest fill in each run of ``make bench-lanes3`` and ``make bench-lanes4``
at bc1604c, all 24 runs passing:

=================== ========= =========
Run                 LANES 3   LANES 4
=================== ========= =========
``workload``        4         4
``latency``         7         11
``stalls_a``        7         12
``stalls_b``        9         15
``stall_offsets``   4         5
``core_reset``      2         3
``host_reset``      7         9
``rx_faults``       7         10
``commit``          7         11
``saturation``      4         5
``config``          13        17
``axi``             2         2
=================== ========= =========

The search drove 3,000 random streams, 1,500 at each lane count, through a
Verilator build with a probe of the queue count (random partner maps,
slot offsets of 0 or 4, receive samples late and early in turn or anywhere
in their windows, host reads of one bank or both, 20 to 40 rounds). The
deepest fill was 20 at LANES 4 and 15 at LANES 3, the same on the queues of
32 and 64 entries and with the registered head, and the forced stalls came
at least 30 cycles apart. Streams with a map that sends several branches to
one partner must not make the design ignore a transmit sample, and the
directed segments of Transmit acceptance cover them. These streams are not
in ``tests/cases``.

``make bench-lanes5`` fails at its build, since the top stops elaboration::

    %Warning-USERERROR: build/bench/L5/pimc.sv:60:5: pimc: LANES is 5, and only 3 and 4 have a lane schedule
    BENCH BUILD FAILED at LANES 5

Synthesis at LANES 5 (``read_slang`` of the same copy) stops with the same
message and with ``rtl/pimc_fir.sv:181:56: error: cannot refer to element 4
of 'logic[31:0]$[4]'``, so there is no cell count at LANES 5. The miss is
listed in ``flow/pending``.

``tb/formal/pass_queue.sby`` (``make formal``) proves the facts of the RTL
that the count uses, each on its module with free inputs. The gated-clock
registers are modelled as enable registers on the clock (written by
``tb/formal/pass_queue_enable.py``), the accumulator macros as free stubs,
at LANES 3. The script also writes the depths of the queue and the flight
list of the copy it makes, and the harnesses take their limits from them,
so one harness checks the RTL and its copies with a list of 8 or 16. These
results are from the RTL of 6aa5338 (flight list of 32). The failing tasks
run for 80 cycles, and the list of 32 overflows at step 64 in
``corr_flight_mutant``.

========================== ==================================================== ======================
Task                       Property                                             Result
========================== ==================================================== ======================
``sched``                  ``pimc_sched``: the correlator's grant in a cycle    proved, 1-induction,
                           that the lanes and the write buffer leave free, one  under 1 s
                           user a bank port, no grant in a stalled cycle, the
                           stall's four sources, forced host and coefficient
                           accesses each at least 17 cycles apart
``corr``                   ``pimc_corr``: pops less grants is the pass in the   proved, 1-induction,
                           issue register, the queue count is pushes less pops, under 1 s
                           a drop only at 64, the flight list at most 31, stall
                           requests at least 17 cycles apart
``corr_reach``             flight list of 31, a drop, a stall request 17 cycles all reached, 80 s
                           after the last
``sched_buffer_mutant``    the correlator's free-bank test ignores the buffer   fails, as it must
``sched_force_mutant``     a host access forced after 15 cycles                 fails, as it must
``corr_flight_mutant``     the list takes a pass with 31 already in flight      fails, step 64
``corr_ask_without_issue`` the correlator asks in every cycle it holds a pass   fails: it loses the
                                                                                cycle in which its
                                                                                issue stage loads
``global``                 (not in make) scheduler and correlator together      bmc to frame 89 in 20
                           under a loose model of the rules, queue at most 31   minutes at 6aa5338, no
                                                                                proof
========================== ==================================================== ======================

``tb/formal/pass_queue_bound.sby`` (``make formal``, about 3.5 minutes)
writes the specification's count cycle by cycle as counters
(``pass_queue_bound_count.sv``) and joins the scheduler and the correlator
under the rules (``pass_queue_bound.sv``). These results are from the RTL
of 6aa5338 and equal those of c1f3f2d, which equal those of 60eb8cf but for
``rtl_flight_full``. Its
stream, the heaviest one let go after 130 cycles, fills the list of 16
while 10 or more passes wait and leaves the list of 32 short of full, so
``rtl_flight_full_depth16`` runs it on the list of 16 and must fail:

=========================== ==================================================== ========================
Task                        Property                                             Result
=========================== ==================================================== ========================
``count``                   counter model: fill at most 57, with the invariant   proved, 1-induction, 6 s
                            that waiting and coming passes plus the carried
                            budget stay within 45
``count_excess_low``        the same invariant at 44                             fails, step 6
``count_heavy``             the heaviest stream of the count against 48          fails at 49, step 276
``count_free_lanes``        that stream with the lane budget dropped             fails, step 334
``spacing``                 joined RTL: forced accesses of any kinds at least 17 proved, abc pdr, 3 s
                            cycles apart
``spacing_20``              the same at 20                                       fails, step 35 (19)
``rtl_heavy``               joined RTL, stalls every 17 cycles, heaviest stream, fails at 47, step 212
                            bound 46
``rtl_heavy_peak``          the same, bound 47                                   holds 300 cycles (bmc)
``rtl_heavy_host``          joined RTL with the host's stall rule, bound 43      fails at 44, step 212
``rtl_flight_full``         flight list full while 10 or more passes wait        holds 200 cycles (bmc),
                                                                                 44 s
``rtl_flight_full_depth16`` the same with the list of 16                         reached, step 158
``rtl_induct``              the counter model's invariants on the joined RTL     unknown: induction fails
``rtl_prove``               (not in make) joined RTL, fill at most 57, abc pdr   no answer in 30 min at
                                                                                 6aa5338
=========================== ==================================================== ========================

The count holds 57 on its own facts. On the joined RTL neither
``rtl_induct`` nor ``rtl_prove`` decides it, and ``run_induct`` below
proves it on ``pimc_corr`` against the scheduler's proved grant rule. The
table's 41 is exceeded by one stream of those facts (``doc/spec.rst``, Pass
queue depth). The heaviest stream takes the lanes whenever the correlator
asks, within the lanes' budget, so it is a stream of the count's facts and
not one that the design's fixed lane schedule is known to produce.

The mutants were drawn again on the RTL of 7f98bb5 (``signoff run
signoff/pimc.toml --only lock,design,bench,mutants,coverage``): 26 of 30
caught over all modules, one more proved equivalent by sign-off, and 19 of
20 in control logic. Coverage reached 99.8% of lines and 99.0% of branches.
Mutants 1, 3, 4 and 95 survived as before, and the new survivor, mutant
30, read bit 1 of the kind of branch 7's first receive entry as 0 where the
branch's taken entries are counted. Its proof inside the receive rule was
removed with that draw (see Mutants).

Release 1.3: flight list
------------------------

The count's reads assume that the correlator takes every free cycle in
which it holds a pass. The RTL of release 1.3 as first built did not: its
flight list of 8 held 7 granted passes, the update stage takes one pass
every other cycle, and a run of free cycles filled the list after 12 reads.
``tb/formal/pass_queue_corr_bound.sby`` holds ``pimc_corr`` as it is
against the scheduler's grant rule, as ``pass_queue.sby`` proves it, and
against the count's budgets for arrivals, stalls, lanes and the write
buffer. Its ``alternating`` stream takes the heaviest stream of the count
for four rounds and then alternates a round in which the lanes stop at
phase 48 and the buffer writes nothing with a round that the carried
budget blocks. With the list of 8 (``alternating_depth8``, the RTL with
``FlightDepth`` set back to 8 by ``pass_queue_enable.py``) the queue held
37 after the first such round and 58 nine rounds later, and a pass was
dropped::

    summary: engine_0 (abc bmc3) returned FAIL
    summary:   failed assertion ... pass_queue_corr_bound.sv:153.7-153.35 step 916
    DONE (FAIL, rc=0)

The assertion at line 153 is ``!pass_dropped_pulse``. The RTL of c1f3f2d
has a flight list of 32, and the same stream stays within 57 for 1,000
cycles. In ``release_room`` the heaviest stream is let go in a cycle
between 280 and 340, after which the lanes and the buffer leave every
cycle free, so the 48 passes of the queue and the next round's items are
read back to back. That fills the list of 16 while passes wait, and the
list of 32 keeps room. These results are from 6aa5338:

======================== ===================================================== ======================
Task                     Property                                              Result
======================== ===================================================== ======================
``env``                  the budgets' and the flight list's facts that the     proved, 1-induction,
                         other tasks may take as constraints                   under 1 s
``heavy_47``             heaviest stream of the count, fill at most 47         fails at 48, step 276
``heavy_48``             the same at 48                                        holds 400 cycles
``alternating``          alternating stream, fill at most 57, no drop          holds 1,000 cycles
``alternating_depth8``   the same with the list of 8, no drop                  fails, step 916
``release_room``         heaviest stream let go between cycles 280 and 340,    holds 450 cycles
                         the list has room whenever a pass waits               (bmc), 38 s
``release_room_depth16`` the same with the list of 16                          fails, step 310
``run_induct``           fill at most 57 and no drop, with the ``env`` facts,  proved, 4-induction,
                         the counter model's strengthening and the run of      18 s
                         reads
``env_lanes4``           ``env`` on the correlator built at LANES 4            proved, 1-induction,
                                                                               under 1 s
``run_induct_lanes4``    ``run_induct`` on the correlator built at LANES 4     proved, 4-induction,
                                                                               16 s
``flight_induct``        the counter model's invariant with room for a full    unknown: induction
                         flight list                                           fails
``prove``                (not in make) fill at most 60, abc pdr, with the      no answer in 45 min,
                         ``env`` facts                                         stopped (90 min on an
                                                                               earlier RTL)
======================== ===================================================== ======================

``run_induct`` proves by k-induction of depth 4 that, with the ``env``
facts taken as constraints, the queue of ``pimc_corr`` at 6aa5338 never
holds more than 57 passes and never drops one. ``run_induct_lanes4`` proves
the same of the correlator built at LANES 4, whose count is the same
(``doc/spec.rst``, Pass queue depth). LANES 5 cannot be built. The tasks of
``pass_queue.sby``, ``pass_queue_corr_bound.sby`` and
``pass_queue_corr_induct.sby`` were run again on a974855, whose flight list
has a one-hot head, with the same results, and the two LANES 4 tasks were
first run on a974855. It takes the counter
model's strengthening over to the RTL and adds what the counter model
leaves out. A full flight list skips free cycles that the count takes as
reads, and each skipped cycle can raise the count's excess by one. The list
fills only at the end of a long run of reads, and such a run has used up
nearly every pass that was waiting or still to come when it began, so when
the list skips a cycle the excess is far below 45. A score that adds 2 for
each read and takes 1 for each unstalled cycle marks the run: it starts
where the score is 0, and the list holds at most half the score and one
and a half passes more, since the update stage takes a pass every other
cycle and a granted word needs three cycles to reach it. From the start of
the run the harness counts its reads, cycles, stalls and rounds, and keeps
the passes held or to come at that start. With the list of 32, 30 passes in
flight need a score of 57, which leaves too few passes for the skipped
cycles to matter. The assertions, all proved together
(``RUN_INVARIANTS`` in ``pass_queue_corr_bound.sv``):

====================================================== ==============================================
Assertion                                              Meaning
====================================================== ==============================================
``count_excess <= 45``                                 the counter model's strengthening, with the
                                                       queue and the issue register less a grant as
                                                       the waiting passes
an empty issue register only with at most one pass     the issue stage loads in the first unstalled
waiting, two passes two cycles after a stall, or 30 or cycle with a pass, one cycle after the counter
more passes in flight                                  model's
no grant in a stalled cycle, and ``since_stall`` 1     the harness's registered stall and grant
exactly in a stalled cycle
``2 * flight_count`` plus one in the update's first    the list drains one pass every other unstalled
tap at most ``run_score + 3``                          cycle, three cycles after the grant
in a run, ``run_score == 2 * run_reads - run_cycles``  the score counts the run's reads and unstalled
and ``run_reads <= run_cycles``                        cycles
in a run,                                              passes held or to come fall with each read and
``held <= run_held + 8 * run_rounds - run_reads``      rise by 8 a round
in a run, ``run_held`` from 0 to 58                    the excess and the carried budget at the run's
                                                       start
in a run, ``64 * run_rounds + phase`` equal to         the run's rounds and stalls
``run_phase + run_cycles + run_stalls``, and its
stalls 17 cycles apart
in a run, at most 4 rounds, 100 reads, 200 cycles and  the counters' widths
20 stalls
====================================================== ==============================================

The proof rests on the ``env`` facts, proved above, on the scheduler's
grant rule (``pass_queue.sby``, ``sched``) and the stall spacing
(``pass_queue_bound.sby``, ``spacing``), and on the count's budgets for
the lanes, the write buffer and the arrivals. Those budgets are the
specification's rules, not the RTL of the lanes or the buffer. With the
list of 16 the same induction does not close, and the assertions fail
along a stream (``run_stream_depth16`` below). The proof does not show
that the list of 32 never fills while passes wait, and it does not need
to. A simulation of the release stream (not committed) filled the list to
30, one short of full, and abc pdr of that property and the bound under
the ``env`` facts (``LIST_ROOM``) ran 57 minutes without an answer before
we stopped it.

``tb/formal/pass_queue_corr_induct.sby`` (``make formal``) came from a
search for the lemmas of an inductive proof on the RTL of 60eb8cf. It
instantiates ``pass_queue_corr_bound.sv`` unchanged, so its assumptions and
assertions are that file's, and only fixes one stream inside them round by
round. Every pass comes as soon as its item allows and a stall whenever the
spacing allows. From the fifth round a plan of five rounds repeats, with a
run of 31 free cycles across a round boundary and the other rounds blocked
down to 0 to 8 free cycles. The list of 16 fills after 28 reads of the run,
and the queue rises by about 3 each five rounds (design review R4-4). The
tasks ending in ``_depth16`` run the copy with the list of 16 and must
fail. The list of 32 of 6aa5338 holds the stream:

======================== ============================================== =================================
Task                     Property                                       Result
======================== ============================================== =================================
``bound_stream``         that stream, fill at most 57                   holds 1,500 cycles (46 s)
``drop_stream``          that stream, no dropped pass                   holds 2,200 cycles (179 s)
``run_stream``           that stream, the assertions of ``run_induct``  hold 640 cycles (428 s)
``bound_stream_depth16`` list of 16, fill at most 57                    fails at 58, step 1428 (60 s)
``drop_stream_depth16``  list of 16, no dropped pass                    fails, step 2132 (180 s)
``run_stream_depth16``   list of 16, the assertions of ``run_induct``   excess past 45, step 600 (370 s)
======================== ============================================== =================================

.. code-block:: text

   summary: engine_0 (abc bmc3) returned FAIL
   summary:   failed assertion ... pass_queue_corr_bound.sv:153.7-153.35 step 2132
   DONE (FAIL, rc=0)

The stream is deeper than the 1,000 cycles of ``alternating``, and the
random streams below do not line their rounds up this way, which is why
neither found it.

``scripts/queue_streams.sh`` (``make queue-streams``, CI, about 145 s)
drives 20,000 random streams of the same facts through a Verilator build
of ``pimc_corr`` (``tb/formal/pass_queue_streams.sv``), at the list of 32,
at the list of 16 of 60eb8cf and at the list of 8. Each round spends the
budgets in one of four ways (the heaviest stream, a run of free cycles at
the round's end, every free cycle blocked, or at random), and half the
streams alternate the second and third. The script checks first that the
heaviest stream reaches 48, as the formal task finds, and fails if a stream
drops a pass at the RTL's list, or if none drops one with the list of 8.
It also counts the cycles in which the list is full while passes wait. The
list of 16 drops nothing in these streams though it is often full, so they
do not tell it from the list of 32. The stream above does. At 6aa5338, as
at c1f3f2d:

.. code-block:: text

   rtl: STREAMS 20000 rounds 100: 0 with a dropped pass, deepest fill 49 (seed 83), flight list 28, 0 cycles full with passes waiting
   depth16: STREAMS 20000 rounds 100: 0 with a dropped pass, deepest fill 49 (seed 83), flight list 15, 117819 cycles full with passes waiting
   depth8: STREAMS 20000 rounds 100: 509 with a dropped pass, deepest fill 64 (seed 29), flight list 7, 3449724 cycles full with passes waiting

These are checks of the count's facts on the correlator alone. The lanes,
the write buffer and the host are the count's budgets there, not the RTL.

Through the whole design, the flight segment of ``config`` follows its
first segment for 24 rounds. Branches 5 to 7 miss every other round, the
partners are 7, 7, 7, 7, 7, 6, 6 and 7, and host reads of history bank 1
force stalls, so that after each short round the lanes leave 33 free
cycles in a row with the passes of two rounds waiting. While all eight
branches send, the lanes leave runs of at most 8 free cycles, which is why
the segment drops branches. The bench sees only ``PASS_PEAK`` and
``PASS_DROPPED``, which are the same on both lists (17 in ``config`` at
LANES 4, 13 at LANES 3, no drop). A probe build of the bench that counted
the flight list's fill (not committed) read in the segment:

============================================ ======== ======== ======== ========
Figure                                       16, L4   8, L4    16, L3   8, L3
============================================ ======== ======== ======== ========
longest run of free cycles on both banks     33       33       33       33
deepest queue                                12       12       10       10
deepest flight list                          8        7 (full) 5        5
cycles with the list full and passes waiting 0        9        0        0
stalled cycles                               13       13       9        9
============================================ ======== ======== ======== ========

So the list of 8 loses reads in the design, but the queue empties within
each run, and no stream through the whole design is known to drop a pass
with it. Why the list stays at 5 at LANES 3 in the same segment was not
traced. These probe figures are from 60eb8cf and were not taken again with
the list of 32.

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

The two runs share their schedule of samples, host writes, snapshots and
the stall window. In ``stalls_a`` each receive sample comes 0 to 6 cycles
after its item's ready edge. ``stalls_b`` has values of its own, and its
receive samples come at random anywhere inside the receive rule, 0 to 55
cycles after the ready edge, on every branch. The bench already has the
twelve runs that sign-off allows, so this random receive run is folded into
``stalls_b``, which before was ``stalls_a``'s stimulus under another stall
seed. It keeps every check of that run.

=================== ========= ========= ======== ====== ============ ============ =========
Run                 Transmit  Corrected Stalled  Stall  Coefficient  Correlation  Snapshots
                    samples   samples   cycles   reads  writes       reads
=================== ========= ========= ======== ====== ============ ============ =========
``stalls_a``        368       368       16       40     74 (20 in    22 (6 in     2 (both
                                                        window)      window)      in window)
``stalls_b``        368       368       12       40     74 (20)      22 (6)       2 (2)
=================== ========= ========= ======== ====== ============ ============ =========

The figures are from sign-off's ``bench`` at 6ccf84e (LANES 3). Both runs
are bit-exact against the model on that RTL. The netlists of release 1.1,
which ``gatesim`` checked, predate the receive fix and the new ``stalls_b``.

Resets
------

Each reset is asserted alone in a run of its own. The first reset of every
run asserts both and is not counted. A reset that a case lists at cycle c
with a length of n holds its port low at the edges c to c + n - 1. The core
takes samples and requests from the third rising edge after the release,
edge c + n + 2, and the AXI port raises its first ready at the third rising
``host_clk`` edge from c + n on (``interface.rst``). ``host_clk`` rises with
the core edges of even cycles, and the bench starts AXI events only there.

============== ===================== ==================================== ====================================
Reset          Port                  In mid-traffic                       Access in the first cycle after it
============== ===================== ==================================== ====================================
``core_rst_n`` transmit and receive  ``core_reset``: 21 resets of 1 to    ``core_reset``: after a reset of 1
                                     20 cycles while samples run          and one of 4 cycles, a branch-0
                                                                          transmit sample and a receive
                                                                          sample that pairs with its item on
                                                                          edge c + n + 2, and a transmit and
                                                                          a receive sample of branch 0 on
                                                                          edge c + n + 1, which are not seen
``core_rst_n`` AXI                   ``core_reset``: coefficient writes   ``core_reset``: a ``PARTNER`` read
                                     ended by a reset (SLVERR), host      started on edge c + n + 2 after the
                                     reads during long resets             same two resets, which returns the
                                                                          reset value
``host_rst_n`` transmit and receive  ``host_reset``: four host resets     ``host_reset``: a transmit and a
                                     while samples run on every branch    receive sample in the first cycle
                                                                          after the first host reset
``host_rst_n`` AXI                   ``host_reset``: a held coefficient   ``host_reset``: a ``PARTNER`` write
                                     write lost with the first reset, a   started on the third host edge
                                     ``PARTNER`` response lost with the   after a 3-cycle host reset, and a
                                     second                               ``SCRATCH`` read on the third host
                                                                          edge after a 6-cycle one
============== ===================== ==================================== ====================================

The first-cycle accesses are four directed segments at the end of the two
runs, at both lane counts, after the runs' earlier traffic, which they leave
unchanged. In each core segment the core reset falls in the third round of
traffic, and the transmit chain restarts with branch 0 on the first edge.
``PARTNER`` then has its reset value, so that branch-0 item is ready on its
own edge and the receive sample of the same edge pairs with it. The host
then commits set 1 of branches 0 and 4, so the next estimates of branch 0
use the sample of the first edge, and reads every counter at the end. In
each host segment the host reset falls in the second of four rounds of
traffic with no transfer open. The write is followed by a read of
``PARTNER`` and of ``SCRATCH``, and the read by a write and a read of
``SCRATCH``.

============ ====== ============= ============= ==============================
Segment      Length First cycle,  First cycle,  Started on the first cycle
                    LANES 3       LANES 4
============ ====== ============= ============= ==============================
core reset   1      7200          7520          TX 0, RX 0, ``PARTNER`` read
core reset   4      8032          8352          TX 0, RX 0, ``PARTNER`` read
host reset   3      4168          4680          ``PARTNER`` write
host reset   6      4428          4940          ``SCRATCH`` read
============ ====== ============= ============= ==============================

The case generator derives the first cycle from the rule above and refuses
(``CaseError``) a segment whose read or write does not start exactly on it
(a host edge), whose first accepted branch-0 sample or first seen receive
sample in the model is not on it, or whose receive sample does not pair
there. The
refusal was seen on copies of the generator with the ``PARTNER`` read of the
1-cycle segment moved to 7199 or 7201, its branch-0 or receive sample moved
to 7201, the host read moved one host cycle late, the host write one cycle
late, and the port left busy until 8 cycles after the release, as the case
had it before (``AXI event wanted at 4168 but the queue is busy until
4172``). A copy of the bench that prints each AXI event's start showed every
segment access starting on its listed cycle at both lane counts.

These segments close the three holes that the runs had. In ``core_reset``
the first-cycle samples came only from the random placement of resets, the
LANES 4 case had no branch-0 transmit sample on the first edge that takes
samples, and after the second host reset the AXI read was listed 8 cycles
after the release. The earlier accesses are kept as they were. In
``core_reset`` a read starts at the release c + n after the 1- and 8-cycle
resets, one cycle later after the 3-cycle ones, where c + n is odd, and 6
to 9 cycles after the release of the resets that end a held write. At
LANES 3 the read after the second host reset starts at 2506, 4 cycles after
the first cycle that takes a request (2502).

With sign-off's build (``signoff run signoff/pimc.toml --only
lock,design,bench``, LANES 3) all twelve runs pass. ``core_reset`` now
takes 762 transmit and 670 receive samples over 8,760 cycles (7,064 before)
and ``host_reset`` 304 and 305 over 4,884 cycles (4,120). The twelve runs
take 0.41 to 0.49 s of simulation together over two sign-off runs (0.42 s
before), and with ``mutants`` and ``coverage`` the bench still catches 28 of
30 and 19 of 20 mutants, with the same three survivors. The same bench
built with LANES 4 in a copy of ``rtl/pimc.sv``, which sign-off does not
run, passes eleven runs, ``core_reset`` among them. ``host_reset`` fails at a
check that release 1.1 already failed there:

============== ====== ===============================================================================
Run            LANES  Failing line
============== ====== ===============================================================================
``host_reset`` 4      ``cycle 2641: stim.txt line 198 (AXI_READ 1080, started at cycle 2632) expected
                      d1001500 under mask ff00ff00, got 00000000``
============== ====== ===============================================================================

The coefficient write that branch 0's item holds across the first host
reset is still waiting in the core when the coefficient read after the
reset arrives. It completes at 2635, and its acknowledge answers the read,
which returns 0 and is never carried out. At LANES 3 the held write ends
at 2122, before the read arrives at 2129. This is the only error of the
run, so the four segments pass at LANES 4 as well. The fault is finding
R3-3 of ``design_review.rst``. Since c2666e8 the host side accepts no
core-domain access while the core still works on a window request, and
``host_reset`` passes at LANES 4 (``make bench-lanes4`` at d4cae17, twelve
of twelve runs).

Receive rule
------------

Each branch has two receive entries and a final register, and within the
receive rule every receive sample that matches an item leaves corrected
with its pass. The
segments below test that rule at its edges. They are generated at both lane
counts and run under a stall window, which carries a coefficient write, a
snapshot and reads of the frozen set as every stall window does. Samples
that are placed by hand are of committed branches, so a sample that left
uncorrected would differ in value.

============= ================= ================================================================
Run           Segment           Receive samples
============= ================= ================================================================
``config``    probe             Branch 3 pairs with itself, so its self and cross parts are
                                queued at its ready edge. Unmatched samples of branches 1 and 2
                                in every cycle hold its corrected sample back, and its next
                                sample comes 10 cycles after the next ready edge, before the
                                estimate, so it needs the branch's second entry.
``config``    entry probes      For branches 2, 3 and 7, twice each so that items of both
                                label parities are covered. All branches pair with themselves,
                                and branch 0 skips three rounds and sends unmatched samples in
                                every free cycle. The branch below the target has a corrected
                                sample waiting whenever the target takes a port cycle, so the
                                target's sample 1 cycle after its ready edge finds its first
                                entry taken and waits raw in the second entry until its
                                estimate comes.
``config``    eight in a row    All eight items are ready at branch 7's edge. Their samples
                                come in eight consecutive cycles at delays 0 to 7 in branch
                                order, at 40 to 47 in reverse order, and at 48 to 55.
``rx_faults`` spacing and edges Branch 7 misses every other round, so the other branches' ready
                                edges lie 56 cycles apart. In each of eight pairs of rounds one
                                branch sends at 55 and then at the next ready edge in the next
                                cycle (branches 2, 4, 5 and 6, twice each), one sends at 0, one
                                at 55, and one at 56, where it matches nothing because the next
                                ready edge is 72 cycles on.
============= ================= ================================================================

In the probe itself the held-back sample leaves in the very cycle in which
the new sample is placed, so the raw sample passes through the second
entry without being kept there. Build-folder copies of ``pimc_rx.sv`` with
bit 0 of the second entry's label stuck at 1, for branch 2, 3 or 7, passed
every run before the entry probes were added and fail ``config`` with them.

The estimate of the probe's second branch-3 item reaches the receive side
14 cycles after its ready edge at both lane counts, 4 cycles after the
sample (``PROBE_DELAY`` in ``gen_cases.py``). That figure was read from a
probe build of v1.1's RTL that printed the receive side's estimate and
sample transfers, and the fixed RTL of c10c3e6 gives the same figure.
Random stalls fall where the lanes are busy. At 6ccf84e and LANES 3
``config`` stalled 3 cycles (118 stall reads), none of them during the
probe, and ``rx_faults`` 9 cycles (39 stall reads) inside the spacing
segment. At LANES 4 the figures are 5 and 8 cycles.

``RX_OVERFLOW`` (0x0114) is read with the other counters in every run, and
once more at the end of each run against the case's last read of it. The
model keeps both entries of each branch as bounds, with the estimate
arriving 10 to 40 cycles after its ready edge, the output register taking
the lowest branch first, and a finished sample giving up its entry once the
branch's previous finished sample leaves the final register. It counts a dropped sample only where both entries
are certainly taken, and it notes every sample or estimate that might find
them taken. A case with a note, or with a dropped sample that the bench could
not pair, is refused, so ``RX_OVERFLOW`` reads 0 in every run. The unit
tests of the model include a note and a certain drop.

Every run also checks the receive side against the specification alone. The
bench keeps the receive samples that the core took, per branch and in
order, and pairs each corrected sample with the oldest. A corrected sample
with none waiting fails, and so does a receive sample still waiting 256
cycles after it was taken or after the end of the case
(``RECEIVE_LIMIT``), so no sample is lost or given twice. A corrected sample
that the expected file marks ``C`` but that equals its receive sample, where
the model's value differs, fails as a matching sample that left
uncorrected. The wait check was seen to fail on a build-folder copy of
``pimc_rx.sv`` that drops the last branch-6 sample of ``workload``::

    ERROR workload: cycle 6460 branch 6: receive sample of cycle 6203 (I -1395 Q 281)
      has no corrected sample after 256 cycles
    ERROR workload: cycle 8941: outputs still missing after the end: branch 6 waits
      for 1 expected outputs (next: expect.txt line 256); ...

Receive spill finding
~~~~~~~~~~~~~~~~~~~~~

The cases of bb32b74 were run on v1.1's RTL (efc14cb) with a Verilator
build of the bench at each lane count, and at LANES 3 through sign-off's
``bench``. Every run failed at its read of ``RX_OVERFLOW``, which v1.1 does
not have (SLVERR). Apart from that only ``config`` failed, on the probe. Its
second branch-3 sample found the branch's one entry taken by the held-back
corrected sample, went to the shared spill entry without its estimate and
left uncorrected, and its pass was lost. At LANES 3 the bench printed::

    ERROR config: cycle 8617 branch 3: output 91 expected C I -7466 Q -8203
      (expect.txt line 820, ready 8604, receive cycle 8614), got I 3516 Q 4431
    ERROR config: cycle 9229: stim.txt line 1702 (AXI_READ 2300, started at
      cycle 9218) expected fffff2f1 under mask ffffffff, got ffffef5f
    ERROR config: cycle 9945: stim.txt line 1720 (AXI_READ 0138, started at
      cycle 9936) expected 000002d0 under mask ffffffff, got 000002cf

The read at 0x2300 is branch 3's frozen third-order tap 0, and seven more of
its taps differed. With the receive assertion above in the
bench, the same sample fails first as::

    ERROR config: cycle 8617 branch 3: receive sample of cycle 8614 matches the item
      ready at 8604 but left uncorrected (I 3516 Q 4431)

At LANES 4 the same sample failed, the first line coming from the receive
assertion::

    ERROR config: cycle 9001 branch 3: receive sample of cycle 8998 matches the item
      ready at 8988 but left uncorrected (I 5832 Q -6642)
    ERROR config: cycle 9001 branch 3: output 87 expected C I 20048 Q 7824
      (expect.txt line 726, ready 8988, receive cycle 8998), got I 5832 Q -6642
    ERROR config: cycle 10329: stim.txt line 1621 (AXI_READ 0138, started at
      cycle 10320) expected 000002ba under mask ffffffff, got 000002b9

The eight-in-a-row, spacing and edge segments passed on v1.1. So did
``branch3_spill``, since its sample meets its estimate in the one cycle in
which the spill entry corrects it. The lines above are quoted from those
runs, whose logs were not committed.

Late pass
~~~~~~~~~

The receive side hands passes to the correlator one per cycle, lowest
branch first, so a pass can wait a few cycles after its sample is
corrected. It must keep its item's index, fill and correlation set from the
cycle of the correction (design review R3-2). The late-pass segment at the
end of ``rx_faults``, after its stall window, holds a pass of branch 6 back
until that branch's next item is ready. All branches but branch 5 pair with
branch 7, which misses the middle of three rounds, so the items of branches
0 to 4 and 6 of that round close at the next branch-0 edge R and the next
ones are ready at R + 56. Branch 5 pairs with itself and comes 2 cycles
early in its slot, so the estimate of its raw sample arrives among the
other branches' late samples. The cycles are those of ``stim.txt``:

================================================ ============ ============
Event                                            LANES 3      LANES 4
================================================ ============ ============
branch-0 edge R, items of 0 to 4 and 6 ready     5764         6404
branch 5 ready, its raw sample                   5802, 5804   6442, 6444
samples of branches 0 to 4 (R + 50 to R + 54)    5814 to 5818 6454 to 6458
branch 5's estimate completes its sample         5816         6456
branch 6's sample (R + 55)                       5819         6459
branch 6's next item ready (R + 56)              5820         6460
branch 6's pass granted                          5821         6461
================================================ ============ ============

The estimate and grant cycles were read from a probe build of the RTL that
prints the receive side's estimates, passes and grants. Cycle R + 52 makes
two passes (branches 2 and 5), so branches 0 to 5 hold the grant for six
cycles. The generator places branch 5's estimate 7 cycles after the end of
its last lane part in the model's sequencer (``ESTIMATE_AFTER_LANES``,
which also gives the 14 cycles of the probe and the 10 of the spill
segment). It refuses the segment unless branch 6's pass is granted after
the next ready edge with that estimate moved by up to 2 cycles either way.
With branch 4 as the self-paired branch, whose estimate then comes before
the other samples, it refused::

    rx_faults: branch 6's pass of cycle 5819 is granted at 5820, not after the
      next ready edge 5820 (estimate moved -2)

After the segment the host takes a snapshot, polls until ``snap_busy`` is
low and reads branch 6's frozen third- and fifth-order taps at lag 4, the
taps of that pass, at both lane counts. A build-folder copy of
``pimc_rx.sv`` in which ``pass_index``, ``pass_fill`` and ``pass_set`` are
taken from ``item_index``, ``item_fill`` and ``item_set`` at the grant, as
in release 1.1, passed all twelve runs at both lane counts with the cases
of 31f15ef. With the segment it fails ``rx_faults`` at all four reads and
passes the other eleven runs (``scripts/bench_lanes.sh`` 3 and 4)::

    LANES 3
    ERROR rx_faults: cycle 6029: stim.txt line 778 (AXI_READ 2620, started at
      cycle 6018) expected ffffff8d under mask ffffffff, got ffffff64
    ERROR rx_faults: cycle 6057: stim.txt line 779 (AXI_READ 2624, started at
      cycle 6046) expected 00000313 under mask ffffffff, got 00000022
    ERROR rx_faults: cycle 6085: stim.txt line 780 (AXI_READ 2660, started at
      cycle 6074) expected ffffffe2 under mask ffffffff, got fffffff3
    ERROR rx_faults: cycle 6113: stim.txt line 781 (AXI_READ 2664, started at
      cycle 6102) expected 000000d0 under mask ffffffff, got 00000003
    LANES 4
    ERROR rx_faults: cycle 6669: stim.txt line 802 (AXI_READ 2620, started at
      cycle 6658) expected 00000219 under mask ffffffff, got 00000047
    ERROR rx_faults: cycle 6697: stim.txt line 803 (AXI_READ 2624, started at
      cycle 6686) expected 000000a9 under mask ffffffff, got 000003b1
    ERROR rx_faults: cycle 6725: stim.txt line 804 (AXI_READ 2660, started at
      cycle 6714) expected 0000006d under mask ffffffff, got 00000016
    ERROR rx_faults: cycle 6753: stim.txt line 805 (AXI_READ 2664, started at
      cycle 6742) expected 00000023 under mask ffffffff, got 0000011c

On the RTL all twelve runs pass with ``make bench-lanes3`` (781 ms of run
time) and ``make bench-lanes4`` (1,015 ms), and ``signoff run
signoff/pimc.toml --only lock,design,bench`` passes lock, design and bench
(16 of 16 items, ``rtl_simulation_s`` 0.474 s, verdict ``SIGNOFF
PARTIAL``). The segment adds 562 cycles to ``rx_faults`` at each lane
count. ``mutants``, ``coverage`` and ``gatesim`` were not run on these
cases.

Transmit acceptance
-------------------

Every transmit sample inside the arrival rule must be accepted, also when
its branch or its partner still has older cross work waiting. The segments
below run in ``config`` at both lane counts. After them the run reads
``TX_IGNORED``, which must still be 0, takes a snapshot and reads every tap
of branches 0, 6 and 7 in the frozen set.

========================= ==========================================================
Segment                   Transmit samples
========================= ==========================================================
missing sample            Branches 6 and 7 pair with each other. Branch 6 misses a
                          round and branch 0 the next, so branch 6 at offset 4
                          releases branch 7's waiting cross part 4 cycles before
                          branch 7's next sample forms its value at once.
partner change            Under the reverse map, ``PARTNER`` turns to every branch
                          pairing with itself between branches 6 and 7, so branch
                          7 releases branch 0's waiting part 4 cycles before branch
                          0's next sample forms its value at once.
late partner              Branches 1 to 7 pair with branch 6, which misses a round
                          while branch 0 misses the next. Branch 6 then releases
                          six cross values, and branch 7's is still unloaded when
                          branch 7's next sample replaces its stored sample.
partner release           Branch 0 pairs with branch 7 and branches 1 to 6 with
                          branch 6, whose release of 16 lane cycles keeps branch
                          0's older cross part queued. ``PARTNER`` turns to the
                          neighbour map between branches 7 and 0, so branch 1
                          releases branch 0's next part while the older one is
                          still in the queue, and its request is held.
shared partner            The map 1, 6, 7, 7, 0, 7, 6, 0 for 30 full rounds with
                          random offsets, so branch 7's own value, formed fourth,
                          waits while branch 0's next sample replaces its power.
========================= ==========================================================

The RTL of release 1.4 ignores 18 samples of these segments at LANES 3 and
14 at LANES 4, and its outputs and frozen taps differ from the model.

Receive pairing
---------------

A branch keeps two ready items, and a receive sample pairs with the older
one while it is open. The segments below run at the end of ``rx_faults`` at
both lane counts, followed by a snapshot, a read of every tap of the frozen
set and a read of every counter.

========================= ==========================================================
Segment                   Stream
========================= ==========================================================
overlap                   Pairwise map, branch 3 misses round 1. Branch 2's round-1
                          item is closed at edge 128 and its round-2 item gets
                          ready at 152. Its samples at 158 and 164 take the round-1
                          and the round-2 estimate.
late item                 Branches 6 and 7 pair with each other, nine blocks of
                          three rounds in which branch 6 misses the first and
                          branch 0 the second. Branch 7's round-1 item gets ready
                          10 cycles after its round-0 item, whose estimate meets
                          its sample after that edge, so its pass must carry the
                          round-0 item's index, fill and set.
double ready              Branch 5 and then branch 0 wait for a partner that
                          misses the round, ``PARTNER`` makes them their own
                          partners, and their next samples close the waiting item
                          and make the new one ready at the same edge.
open pair                 Pairwise map, four blocks of three rounds. One branch
                          of each of the pairs (0, 1), (2, 3) and (4, 5) misses
                          the middle round, so its partner has an older and a
                          newer item open with both estimates waiting, in both
                          slot parities.
time-out then cross       Neighbour map, branch 6 misses round 0, ``PARTNER`` makes
                          branch 5 its own partner, and round 1 has no branch-0
                          sample. Branch 5's waiting item times out one cycle
                          before its next sample, whose cross part is then the
                          first entry of an empty queue while the closed item's
                          word waits for its push slot. It runs last in
                          ``rx_faults``.
========================= ==========================================================

On the ``pimc_rx`` of release 1.4 the overlap segment fails at cycle 6884
(LANES 3) and 7524 (LANES 4), and the late-item segment alone fails 12
(LANES 3) and 16 (LANES 4) reads of branch 7's frozen taps. With the single
ready pulse of release 1.4's ``pimc_tx_in`` the double-ready segment fails at
branch 5's output of cycle 7293 (LANES 3) and 7933 (LANES 4). The open-pair
segment was added for sign-off's mutants 15 and 20, which it catches. The
time-out-then-cross segment was added for mutant 94 of the draw on ab1b301
(see Mutants), which fails it at cycle 19705 (LANES 3, sign-off's mutated
netlist) and 23033 (LANES 4, the same change made in a copy of the RTL),
with a wrong output of branch 5. The RTL of ab1b301 passes it at both lane
counts.

Passes, acceptance and the final register
-----------------------------------------

Four streams inside the rules used to lose data, and each runs as a segment
at the end of ``rx_faults`` or ``config`` at both lane counts, followed by a
snapshot, the frozen taps of the branches involved and every counter. The
bench allows twelve runs, so they extend existing runs instead of adding
new ones.

============= ================= ================================================================
Run           Segment           Stream
============= ================= ================================================================
``rx_faults`` pass pair         Branches 5 and 6 pair, branch 6 misses a round and branch 0
                                the next. Branch 5's sample at edge T closes its waiting item,
                                and its new item gets ready at T + 8. In the next round its two
                                receive samples come at T + 38 and T + 39 with both estimates
                                waiting, in the cycle in which branch 0's estimate completes a
                                waiting sample and the next, so two passes of branch 5 follow
                                each other behind one of branch 0. ``PASS_COUNT`` and
                                ``STATUS.snap_busy`` are read after the snapshot.
``rx_faults`` storage           Every branch pairs with branch 5, which misses two rounds while
                                branch 0 misses the second, so branch 7 is ready at T, T + 4
                                and T + 60. Its receive samples come at T + 55, T + 56 and
                                T + 60, while completed samples of branches 0 to 4 and 6 hold
                                the output register from T + 54 to T + 59.
``config``    close bursts      Branches 1 to 4 and 7 pair with branch 6, which releases six
                                cross values at once with branch 0 missing. ``PARTNER`` turns
                                branch 7 to the missing branch 5, branch 7's next sample comes
                                at offset 4 and branch 0's four cycles later closes its item,
                                at branch-6 offsets 4, 2, 3 and 3. At offset 3 branch 7's value
                                of the item before lands at the edge that registers the close.
``config``    held cross        Branches 1 to 5 and 7 pair with branch 6, which misses a round
                                while branch 0 misses the next. Branch 6 at offset 4 releases
                                seven cross parts, ``PARTNER`` then pairs branches 7 and 0, and
                                branch 7's next sample pairs at once with a held request, 8
                                cycles before branch 0's sample.
``config``    random rounds     24 seeded rounds with about 12% of transmit samples missing,
                                offsets 0 to 4, three ``PARTNER`` writes (permutations and
                                shared partners) and one receive sample per item anywhere in
                                its window.
============= ================= ================================================================

Each segment checks its own timing in the generator (ready edges, receive
cycles and, for the storage segment, a finished lower-branch sample in every
cycle from T + 55 to T + 59 with the estimates timed by the model's
sequencer), and raises an error when a change of the model or the stimulus
moves it. The runs were repeated on older RTL with the cases of 26908d3
(``scripts/bench_lanes.sh`` at each lane count, Verilator):

=========================================== ===================================================
RTL                                         Result
=========================================== ===================================================
884db26 (before the mends)                  ``rx_faults`` fails at the pass pair: ``snap_busy``
                                            still high after 24 polls and ``PASS_COUNT`` 0x305
                                            for 0x306. ``config`` fails at the first close
                                            burst (``TX_IGNORED`` 9 for 8).
937e922 (pass queue, no partner refusal)    ``rx_faults`` passes the pass pair and fails at the
                                            storage segment, where branch 7's sample of T + 60
                                            is discarded. ``config`` fails as on 884db26.
e14dfff (close deferral, two entries)       ``config`` passes. ``rx_faults`` fails at the
                                            storage segment.
e14dfff with the partner refusal put back   ``config`` fails at the held-cross read
                                            (``TX_IGNORED`` 9 for 8, cycle 32459 at LANES 3).
e14dfff with the close taking the stale     ``config`` fails at branch 7's outputs after the
tap-0 value                                 offset-3 closes (cycle 26961 at LANES 3).
c9c6441 (final register)                    All twelve runs pass.
=========================================== ===================================================

The random rounds alone passed on the RTL of 884db26, as did 40 further
seeds of them at each lane count, so they add breadth but catch none of the
four defects. No case reaches the close's wait for a value still in the
multiplier (``close_deferred`` in ``pimc_basis``). Inside the arrival rule
the value lands by the close's edge at the latest, which the offset-3 closes
reach. The storage segment depends on the estimates arriving exactly as the
model's sequencer and ``ESTIMATE_AFTER_LANES`` time them, so a pipeline
change by a cycle would leave it passing without starving the branch.

Resets
------

``make reset-tests`` (``tb/unit``, part of ``make test``) builds the whole
top with Verilator. ``host_release`` holds the release flop of the host
synchronizer for one edge while a write of ``COMMIT`` is offered from the
first host edge, and checks that ``s_axi_bvalid`` never comes before an AW
and W handshake and that the write is taken and committed once.
``core_assert`` lowers ``core_rst_n`` 2.5 ns into a granted coefficient
write, a history window read and a correlator read, and samples every pin
of the six macros every 0.25 ns between core edges. On the RTL of release
1.4 the first gives two B handshakes and two commits for one write, and the
second sees macro pins change between edges in all three accesses.

Timing restructure
------------------

The RTL of ab1b301 reshapes three cones of 6aa5338 for setup at the slow
corner and keeps its behaviour:

- ``pimc_basis`` and ``pimc_hist`` answer the older-cross-word query for
  both candidates of the work queue's head, the front entry and the first
  released entry, and the head's own select picks the answer.
- ``pimc_sched`` builds its step and port schedule once for each answer of
  that query (``g_way``) and picks at its registers.
- ``pimc_rx`` corrects both entries of the estimate's branch and picks the
  difference after the subtractors.

``scripts/rtl_equiv.sh COMMIT [LANES]`` (``make rtl-equiv``) elaborates the
top of the checkout and of ``COMMIT`` flat with Yosys, cuts the six SRAM
macros out so that the nets at their pins become ports of both sides, and
must prove every register, port and net of the same name equal with
``equiv_simple -seq 2`` and ``equiv_induct -seq 2``. It was run as below.
The run against 431a7c2, whose transmit and receive sides predate the
mends of 6aa5338, is the bad input that the check must fail on.

========= ============ ====== ======================================== ========
Checkout  Against      LANES  Result                                   Time
========= ============ ====== ======================================== ========
ab1b301   6aa5338      3      28,362 equivalences proved, 0 unproved   277 s
ab1b301   6aa5338      4      30,688 equivalences proved, 0 unproved   304 s
ab1b301   431a7c2      3      161 unproved, fails as it must           638 s
aa49785   ab1b301      3      29,165 equivalences proved, 0 unproved   271 s
aa49785   ab1b301      4      31,538 equivalences proved, 0 unproved   286 s
aa49785   6aa5338      3      28,362 equivalences proved, 0 unproved   269 s
aa49785   6aa5338      4      30,688 equivalences proved, 0 unproved   273 s
========= ============ ====== ======================================== ========

Per module, ``pimc_sched`` at LANES 3 and 4 and ``pimc_rx`` were also
proved equal to 6aa5338's in the same way before the whole top was.

The RTL of aa49785 reshapes the receive side's output cone once more, again
without a change of behaviour:

- The output word is one of five words: the sample's corrected or raw word,
  the estimate's corrected word, the younger entry of the lowest branch
  whose older estimate leaves, or the older entry of the lowest branch whose
  older entry is already final. The last two are picked from the entries'
  registers alone. The winner's step only chooses among the five.
- ``hold_ready`` is written as the sum of the cases that make the older
  entry final, instead of being decoded from the step's entry kind.
- A sample's estimate label is compared with both slots' sequence numbers
  ahead of the pairing, and the pairing picks a comparison.

``scripts/rx_cone.sh [COMMIT]`` synthesises ``pimc_rx`` alone as the flow
does (ABC's area script, 8.138 ns) and reports with OpenSTA the worst slack
from each family of start points into ``rxc_*`` and the entries. It has no
placement, wires or clock tree, so its figures are unplaced estimates for
comparing two versions of the RTL:

======================== ============== ==============
Start to ``rxc_*``       ab1b301 (ns)   aa49785 (ns)
======================== ============== ==============
``ready_valid``          1.809          2.754
``ready_seq``            1.780          2.759
``ready_closed_valid``   1.869          2.829
``est_take_*``           2.088          2.707
``rx_take_*``            2.219          3.242
======================== ============== ==============

The script fails when a start family is missing, as it did on the RTL of
431a7c2, which has no ``ready_closed_valid``.

Both lane counts
----------------

Sign-off builds the RTL at its default of LANES 3 and must not override
parameters, so ``make bench-lanes3`` and ``make bench-lanes4`` build the
bench with Verilator from a copy of ``pimc.sv`` under ``build/bench`` whose
LANES default is changed, with the kit's SRAM models and a model of its clock
gate (``tb/kit_cells.sv``). They run the twelve runs of ``design.json``,
four at a time, against ``tests/cases/L3`` or ``L4`` and fail unless every
run ends with ``BENCH PASS`` on the cases of its own lane count. On v1.1's
RTL with the cases of bb32b74 every run failed at both lane counts.

The receive fix was merged at c10c3e6, with ``RX_OVERFLOW`` at 0x0114 as
``interface.rst`` now gives it, and the results below are from the cases of
6ccf84e on that RTL.

============================ ================ ================ ================
Check                        v1.1 (efc14cb)   6ccf84e, LANES 3 6ccf84e, LANES 4
============================ ================ ================ ================
``make bench-lanes*``        0 of 12 runs     12 of 12 runs    11 of 12 runs
probe sample (``config``)    left uncorrected corrected        corrected
``PASS_COUNT`` in ``config`` one short        exact            exact
sign-off ``bench``           0 of 12 runs     16 of 16 items   not built
run time, all twelve runs    0.435 s          0.477 s          0.78 s
============================ ================ ================ ================

The v1.1 run time is sign-off's ``rtl_simulation_s`` with the cases of
release 1.1, the LANES 3 one that of ``signoff run signoff/pimc.toml --only
lock,design,bench`` at 6ccf84e (verdict ``SIGNOFF PARTIAL``, lock, design
and bench passed), and the LANES 4 one the sum of the runs of ``make
bench-lanes4``. The LANES 4 miss is ``host_reset`` (see Resets). It passes
since the host fix of c2666e8, and at d4cae17 both ``make bench-lanes3`` and
``make bench-lanes4`` pass all twelve runs.

``signoff run signoff/pimc.toml --only lock,design,bench,mutants,coverage``
at 6ccf84e passed as well. Coverage reached 99.6% of lines and 98.8% of
branches, and the bench caught 27 of 30 mutants over all modules and 19 of
20 in control logic. Mutants 3, 4 and 95 survive as before. The new
survivor, mutant 1, holds bit 0 of the label of branch 0's second entry at 1
(its comparison is gated by branch 0's estimate select in the mutated
netlist). Branch 0 wins every output cycle, so its first entry never keeps a
corrected sample across a cycle, and its second entry holds a raw sample
only when two of its samples wait for estimates at once. That takes ready
edges closer than the estimate latency, which the arrival rule excludes, so
the mutant is argued unobservable within the rules and is not proved.
``gatesim`` was not run, and the netlists of release 1.1 predate the fix.

At LANES 4 ``host_reset`` fails, and it fails alike on v1.1's RTL, before
any change to the cases or the bench::

    ERROR host_reset: cycle 2641: stim.txt line 198 (AXI_READ 1080, started at
      cycle 2632) expected d1001500 under mask ff00ff00, got 00000000

The coefficient write of line 180, taken by the core at cycle 2586, is
held by branch 0's item, and the host reset at cycle 2595 ends its
transfer. The read of the same coefficient starts at 2632, and the host
side takes it at once because the core's acknowledge is low. The held write
completes at 2635 while that read waits, and its acknowledge, with data 0,
answers the read. At LANES 3 the write completes before the host reset and
the run passes. The specification allows the old or the new word, so this
is a fault of ``pimc_host`` outside the receive side, and the run stays as
a listed miss.

Mutants
-------

Sign-off draws 30 mutants over all modules and 20 more in control logic.
Its draw on the RTL of c9c6441 holds mutants 0 to 30 over all modules and
90 to 110 in control logic, and proves one of each equivalent
(``signoff/bench/mutants/mutants.csv`` in sign-off's build folder). With
the cases of 0151d81 the bench catches 29 of 30 (85% needed) and 19 of 20
(70% needed): ``make bench`` (``signoff run signoff/pimc.toml --only
lock,design,bench,mutants,coverage``) passed on 0151d81, with 99.7% of
lines (1,810 of 1,816) and 98.3% of branches (646 of 657) covered. Two
survive. Mutant 3 removes the reset of ``u_tx_in.sequence_number``, as in
earlier draws, and is checked in part. Mutant 95 sets
``hist_bank0.pipe_landed`` after cycles without a host access, the change
that the draw on aa49785 numbered 96, and ``tb/formal/mutant96.sby``
proves it unobservable within the arrival rule. The draw on aa49785 held
the survivors 3, 28, 96 and 105 with 99.7% of lines and 98.3% of branches
covered, and its mutants 28 and 105 are not in the draw on c9c6441.

The bench never moves a final younger entry up past a leaving estimate:
the branch conditions of ``base_kind0`` and ``base_seq0`` for a move, and
the pick of the moved word in the output arbitration (``move_ready``), are
the uncovered points of ``pimc_rx``. ``make rtl-equiv`` covers the moved
word's pick against the RTL of ab1b301, but no case shows the move itself
against the model.

Mutant 94 of the draw on ab1b301 holds the older-word query of the released entry
(the head while the work queue is empty) at 0 but for its push-register
term, so a cross part that is the first entry of a release can start while
its branch's closed word waits for its push slot. It survived the cases of
6aa5338, and the time-out-then-cross segment of ``rx_faults`` (see Receive
pairing) was added for it and catches it.

Sign-off's control draw on the RTL of c9c6441 left two mutants of
``pimc_rx`` alive, 103 and 109, and each now has a segment that fails on a
build-folder copy of the RTL with the same change:

- Mutant 103 holds branch 6's ``convertible`` at 1 in ``step_rx_overflow``,
  so a sample of branch 6 that finds both entries taken and meets no waiting
  estimate is taken instead of discarded. The last segment of
  ``core_reset`` (``overflow_segment``) pairs every branch with itself for a
  round and sends branch 6 at its ready edge T, at T + 1 and at T + 2. The
  first sample waits raw for its estimate, the second overruns and waits
  behind it, and the third is discarded. ``RX_OVERFLOW`` and ``RX_OVERRUN``
  are read, then an 8-cycle core reset follows within 256 cycles and the
  counters are read again. The bench lists every receive sample it drives
  until a corrected sample or a core reset takes it off, so a discarded
  sample needs the reset, and the segment is not in ``rx_faults``
  because the reset would clear ``STALL_COUNT``, which a run with stall
  windows must end above zero. The discarded sample is at cycle 8946 at
  LANES 3 and 9266 at LANES 4. The copy fails at both lane counts::

    ERROR core_reset: cycle 9033: stim.txt line 1650 (AXI_READ 0114, started at
      cycle 9024) expected 00000001 under mask ffffffff, got 00000000
    ERROR core_reset: cycle 9055: stim.txt line 1651 (AXI_READ 0130, started at
      cycle 9048) expected 00000001 under mask ffffffff, got 00000002

- Mutant 109 holds branch 7's ``estimate_second`` at 1 in ``leave[1]``, so
  a sample that takes the estimate in entry 0 keeps a leaving estimate in
  entry 1. This needs two waiting estimates whose items both end at the
  sample's edge, which means one ready edge for both, and items of one
  branch share a ready edge only when an acceptance closes the branch's
  waiting item and makes its new one ready. An item overwritten by a new
  one is the older of the two, whose estimate came first and sits in entry
  0, and when a closed and a new item overwrite both slots no sample takes
  an estimate in that cycle. The last segment
  of ``rx_faults`` (``closed_last_segment``) pairs branch 7 with branch 6,
  which misses two rounds, with branch 0 missing the second and
  ``PARTNER`` then making branch 7 its own partner. Branch 7's next sample
  closes the waiting item and makes its new item ready at the same edge T,
  and the receive sample at T + 55 takes the closed item's estimate as the
  new item ends unpaired. T is 26168 at LANES 3 and 30520 at LANES 4. The
  kept estimate blocks branch 7's later samples, and the copy fails at both
  lane counts, first with::

    ERROR rx_faults: cycle 26376 branch 7: output 104 expected C I 684 Q -1764
      (expect.txt line 870, ready 26296, receive cycle 26298), got I 155 Q -1758

  and then with ``RX_OVERFLOW`` 2 for 0, ``EST_EXPIRED`` one high and a
  receive sample of branch 7 with no corrected sample.

The generator raises an error when either segment moves: when branch 7's two
items are not ready at one edge with the older one closed, when the sample
of T + 55 does not pair with it, when ``PARTNER`` takes effect after T, when
branch 6's sample of T + 2 is not the only one discarded, or when the reset
comes too late for the bench. All twelve runs pass at LANES 3 and 4 on the
RTL of c9c6441 with these cases, and each copy fails only the run that holds
its segment.

======= ================================================ ======================== ===========================================
Mutant  Change                                           Status                   Evidence
======= ================================================ ======================== ===========================================
3       ``u_tx_in.sequence_number`` loses its reset      checked in part          ``mutant3_tx.sby`` to 10 cycles,
                                                                                  ``mutant3.sby`` (receive side) undecided
95      ``hist_bank0.pipe_landed`` set after idle        proved unobservable      ``tb/formal/mutant96.sby``
        cycles                                           within the arrival rule
======= ================================================ ======================== ===========================================

Mutant 3 is the change that the draw on a974855 numbered 4, and its proofs
are those of that mutant. The other proofs of that draw were removed with
it.

The segments below were built for mutants of the draw on 31f15ef (the
``pimc_host`` fix for the held write across a host reset) and keep that
draw's numbers. Mutant 30 changes the label of a close marker only when it
is the second entry of one release and the sequencer takes the first entry
from the release registers, because the queue is empty. The closing segment of
``rx_faults`` (``close_pairs`` in ``gen_cases.py``) gives exactly that. Under
the neighbour map branches 2, 5, 6 and 7 miss four rounds, so branch 1 and
branch 4 wait for their partners until the next branch-0 sample closes
both, and the release holds the close markers of branches 1 and 4 ahead of
branch 0's self part. The lanes are idle by then. Consecutive rounds give
branch 4 items of both parities. A build-folder copy of ``pimc_tx_in.sv``
that printed each such release showed branch 4's marker at position 1 with
an immediate pop in four releases at each lane count, two of them on even
items. With the mutant the
estimate of an even item carries an odd label, so the receive side never
pairs it::

    ERROR rx_faults: cycle 5880 branch 4: output 41 expected C I -1082 Q 298
      (expect.txt line 321, ready 5635, receive cycle 5638), got I 3347 Q 2774

Mutant 102 lets a core-domain read be taken while the core still holds a
coefficient write from before a host reset. ``host_reset`` at LANES 3 now
ends with two segments (``host_reset_held_access``). In each, branch 0's
item latches a set, a commit retires it, and a write into it is held by the
item. A 2- or 3-cycle host reset ends the transfer, and a ``PARTNER`` read
(first segment) or a coefficient write of branch 5 (second segment) starts
on the first cycle that takes a request, while the write is still held.
The generator refuses the segment when the model ends the held
write less than 12 cycles after the access, and that refusal was seen on a
copy of the generator with a 21-cycle reset (``the held write ends at 4992,
too soon for the access at 4990 to wait for it``). The mutated netlist of
sign-off's draw fails the first segment::

    ERROR host_reset: cycle 5007: stim.txt line 731 (AXI_READ 0100, started at
      cycle 4970) expected 00053977 under mask ffffffff, got d1af159d

The same term in ``write_accept`` is not in the draw. A build-folder copy of
``pimc_host.sv`` without it fails the second segment at both lane counts,
since the write is answered by the held write's acknowledge and never
carried out (``AXI_READ 15a4 ... expected 2e086a44 ... got 12345678`` at
LANES 3, cycle 5393).

The host resets of these segments last 2 or 3 cycles so that a rising
``host_clk`` edge falls inside them. A first version used a 1-cycle reset
where that was enough to reach an even release, and at LANES 4 it fell
between two host edges (cycle 5479). On that RTL the synchronously asserted
host reset came from a synchronizer of its own, which never saw the pulse,
while the AXI outputs cleared, so the held write was answered after the
pulse and the next read was lost. Both copies now come from one
synchronizer whose release flop the pulse clears, so the held request
clears at the second host edge as well. No case has such a pulse, since the
interface asks for a reset across at least one rising edge of its clock.

``make formal`` runs the mutant checks, the receive-rule and arrival-rule
proofs and the bound of the pass queue of ``pimc_rx`` below with
SymbiYosys, then the pass-queue proofs. It leaves out ``mutant3``, which does not decide. The
miters of ``mutant3_tx`` and ``mutant96`` hold the original module against
the mutated one, written from the RTL by ``tb/formal/mutate.py`` with the
exact change of the draw, and ``mutant3`` holds two copies of ``pimc_rx``
whose labels differ by a per-branch offset. Their inputs are free except for
stated rules. ``abc pdr`` proves ``mutant96`` at every depth, ``rx_rule`` is
proved by 1-induction with lemmas, and ``mutant3_tx`` is checked to a depth
of 10 cycles only. Each has a second task with one rule removed, and that
task must fail. The script of ``mutant3`` maps the pass queues of
``pimc_rx`` to flops. Without that, a ``pdr`` trace names memory words that
the SMT model keeps whole, and ``offset_moves`` ends in an error where its
trace should be replayed. With it, ``offset_moves`` fails as it must at
step 3 on the RTL of 937e922 (16 s).

========== ====================== ================================================= =================================
Proof      Module                 Rules assumed                                     Task that must fail
========== ====================== ================================================= =================================
mutant96   ``pimc_sram_1p``       a stalled cycle has no read but the host's, and   ``long_stalls`` (a real trace:
                                  no three cycles in a row are stalled              a host read in the first of three
                                                                                    stalled cycles)
mutant3    ``pimc_rx``            each branch's label offset changes only in reset  ``offset_moves``
mutant3_tx ``pimc_tx_in``, to 10  the sequencer pops only a ready queue and its     ``labels_equal`` (labels equal
           cycles from a start    read pointer steps with each pop                  without the offset, fails at
           of zeros                                                                 step 6)
rx_rule    ``pimc_rx``, proved    the receive rule: a branch's ready pulses at      ``stray_samples`` (the other
           (1-induction, 657 s,   least 56 cycles apart with labels rising by one,  branches take samples outside
           RTL of c9c6441)        each item's estimate once, 10 to 40 cycles after  their windows, fails at step 22)
                                  its ready pulse, and exactly one receive sample
                                  per item, 0 to 55 cycles after it
rx_arrival ``pimc_rx``, proved    one branch's ready edges as close as the arrival  ``estimates_reordered`` (the
           (1-induction, 36 s,    rule allows, closed and new items ready at one    branch's estimates out of item
           RTL of c9c6441)        edge included; the branches below it inside the   order, fails at step 14) and
                                  receive rule, the branches above it free          ``stray_samples`` (step 31)
========== ====================== ================================================= =================================

Each task ran alone at one job on the RTL of 6aa5338, three tasks side by
side:

============================ ====================== ========================
Task                         Result                 Run time
============================ ====================== ========================
``mutant3 prove``            undecided              timeout at 2,700 s
``mutant3 offset_moves``     fails, as it must      12 s, at step 3
``mutant3_tx bounded``       passes to 10 cycles    84 s
``mutant3_tx labels_equal``  fails, as it must      24 s, at step 6
``mutant95 prove``           proved at every depth  15 s
``mutant95 long_stalls``     fails, as it must      6 s, at step 15
``rx_rule prove``            proved at every depth  59 s
``rx_rule stray_samples``    fails, as it must      94 s, at step 22
``rx_rule reach``            covered                13 s, steps 13 and 14
============================ ====================== ========================

``make formal`` passed again on 9935f1c (the RTL of ab1b301, and mutant 95
renamed ``mutant96`` after the draw): ``mutant96 prove`` proved in 14 s and
``long_stalls`` failed as it must (4 s), ``rx_rule prove`` proved in 61 s,
``stray_samples`` failed as it must and ``reach`` was covered, ``mutant3_tx
bounded`` passed to 10 cycles (112 s) and ``labels_equal`` failed as it must
(31 s), and every pass-queue task ended as its ``expect`` states, with the
random streams of ``make queue-streams`` passing. On the RTL of aa49785 it
passed again, every task ending as its ``expect`` states, in 2,411 s
(``rx_rule prove`` proved in 73 s).

For mutant 3 the receive side is argued: ``pimc_rx`` is the one module that
compares sequence numbers, and a label offset that changes only in reset
changes none of its outputs. ``mutant3`` states this, and ``abc pdr`` gives
no answer on it within 2,700 s. The transmit side is argued as well. ``pimc_sched`` and
``pimc_fir`` only copy the sequence number, and ``pimc_tx_in`` picks its
per-branch field registers by the label's low bit on write and read alike,
also for the registered queue head. ``mutant3_tx`` states this for
``pimc_tx_in``. Every output but the labels is unchanged (the ready fields
are compared with their ready flag, as the receive side takes them), and
each label, in ``ready_seq`` and in bits [21:20] of the queue head, is the
original plus the branch's count of accepted samples at its last reset. Its
``prove`` task did not finish within 15 minutes at two threads, neither on
the whole miter nor after a sound reduction. The reduction gives each of the
368 flip-flops of the mutant copy that ``sequence_number`` does not reach the
inputs of its twin in the original copy (``tb/formal/share_cone.py``), which
they compute anyway from the same start, and leaves 435 in the label cone.
``make formal`` therefore runs it bounded. For mutant 96, that the lanes use
a pipeline word in no other cycle is argued from the lane tables. The proof
of mutant 96 takes the scheduler's grants as rules.

Draw on release 1.1
~~~~~~~~~~~~~~~~~~~

The draw on release 1.1's RTL had its own numbering, and its mutants 102
and 107 are not the mutants of those numbers above. The bench caught 28 of
30 and 19 of 20 there.

======= ============================================== ========================= ==========================================
Mutant  Change                                         Status                    Evidence
======= ============================================== ========================= ==========================================
3       ``u_coef.pipe_access`` loses its reset         proved unobservable       a miter since removed
4       ``u_tx_in.sequence_number`` loses its reset    proved in part            the proofs of mutant 3 above
20      ``u_tx_in.queue_hit`` of slot 15 misses        killed by ``config``      a stale cross part is read back
24      ``u_tx_in.self_queued[0]`` misses slot 10      killed by ``config``      a second branch-0 sample is accepted
94      ``u_host.snapshot_request`` stuck at 1         killed by ``axi``         ``STATUS`` right after a snapshot reads
                                                                                 ``snap_busy`` low, 47 cycles late
95      ``hist_bank0.pipe_landed`` set after idle      proved unobservable       ``tb/formal/mutant96.sby`` (the same
        cycles                                         within the arrival rule   change, numbered 96 by the draw on
                                                                                 ab1b301)
102     the spill step of branch 3 hands over no pass  killed by ``config``      ``PASS_COUNT`` reads one short
107     a branch-3 close marker ORed into slot 11      killed by ``config``      wrong branch-3 outputs and counters
======= ============================================== ========================= ==========================================

Mutant 94 holds every core-domain access while ``snap_busy`` is high,
where only a second snapshot must wait. The ``axi`` run ends with a segment
for it. A snapshot is written while branch 2's receive sample comes 48
cycles late, so its item keeps the frozen set draining, and ``STATUS`` is
read right behind the snapshot. The design answers at once with
``snap_busy`` set (``0x00021010`` at LANES 3), and the mutant answers 47
cycles later with it clear. The bench already has the twelve runs that
sign-off allows, so this is a segment of ``axi`` and not a run of its own.
The case generator refuses the segment unless the late receive sample comes
at least 12 cycles after the read takes effect, and every other case is
unchanged by it.

The runs that kill mutants 102 and 107 are segments at the end of
``config``. One holds branch 3's corrected sample back with unmatched
samples of branches 1 and 2 so that its next sample spills in the cycle of
its estimate. Its timing (``SPILL_ESTIMATE_L3``) was read from a probe run,
and the LANES 4 cases leave that segment out.

Receive-rule proof
------------------

``tb/formal/rx_rule.sv`` checks ``pimc_rx`` alone against the receive rule
of ``spec.rst``. Its inputs are free, and after one cycle of reset the rule
is assumed as a fact about them:

- a branch's ``ready_valid`` pulses are at least 56 cycles apart, and each
  new item's label is the last one plus 1 (mod 4);
- each item's estimate comes on ``est_valid`` exactly once, 10 to 40 cycles
  after its ready pulse. The 10 is one below the specification's 11, so the
  proof holds whether ``est_valid`` or the transfer register behind it counts
  as the estimate's arrival, and we take 40 as the latest;
- each item gets exactly one receive sample, 0 to 55 cycles after its ready
  pulse, and no other receive sample comes. A sample is counted two cycles
  after its pins, where the port and transfer registers bring it to the
  pairing with ``ready_valid``.

The harness follows one receive sample. It picks a free branch, a free item
of that branch at its ready pulse and the item's sample at the pins, and the
sample and its estimate carry free 32-bit constants. The assertions are that
the sample leaves on ``rxc`` exactly once, with ``sat(r - e)`` in I and Q,
at most 9 cycles after the cycle in which both the sample and its estimate
are in, that its pass leaves the pass queue on the pass port, once, with
its branch and the signs of the corrected sample, at most 6 cycles after the
same cycle, and that no corrected sample or pass of the branch leaves
without a receive sample behind it. Since the branch, the item and the data
are free, this holds for every receive sample.

To make the assertions inductive, the harness also asserts lemmas on the
state of ``pimc_rx``, which it reads through probe wires that the script
connects after flatten. They give each item, both entries and the final
register of every branch as the rule predicts them, and where the tracked
sample and its estimate wait. Under the rule a finished sample that loses
the output register always moves into its branch's final register, since
the branch's previous sample has left by then, so no entry ever holds a
finished sample. The lemmas therefore put a corrected tracked sample in the
final register and a raw one in the entry behind any sample of the item
before, and they hold the final register's word to ``sat(r - e)``. Two of
them give the output bound. Two corrections of one
branch lie at least 12 cycles apart, so a run of cycles in which lower
branches keep the output register busy lasts at most one cycle per lower
branch.

The pass leaves through the queue of 16, so the script maps the queue to
flops and the harness reads its words. For each branch it keeps whether the
branch's pass is queued and at which pointer. The queue lemmas say that
every queued pass belongs to one branch and carries that branch, and that
every place up to the count holds one. If the queue has been read in each of
the last ``r`` cycles, it holds what was written since it was last empty
less ``r``. No branch writes twice in that time, so the count plus ``r`` is
the number of branches that passed within ``r`` cycles, and at most two
writes a cycle keep the count within ``r + 2``. Together these give every
queued pass at most 4 cycles of waiting and passes ahead of it. A pass
therefore leaves at most 6 cycles after its sample and estimate are both
in: one cycle more when the estimate makes the pass, and one for the output
register. With the lemmas a k-induction of depth 1 proves everything. ``abc
pdr`` did not finish in 25 minutes on the model of d3b0e4a, and it was not
tried on this one. The results are from ``sby -f --sequential -j 2 --prefix
build/formal/rx_rule tb/formal/rx_rule.sby`` on the RTL of c9c6441, which
added the final registers. The bounds are unchanged: 9 cycles for the
corrected sample and 6 for its pass.

================= ================== ==============================================
Task              Result             Run time and trace
================= ================== ==============================================
``prove``         proved at every    657 s
                  depth
``stray_samples`` fails, as it must  249 s. At step 22 stray samples of lower
                                     branches have kept branch 6's corrected sample
                                     from the output for more than 9 cycles. The
                                     task fixes every data word, which only
                                     narrows it.
``reach``         covered            22 s. The tracked sample leaves at step 13 and
                                     its pass at step 14.
================= ================== ==============================================

On the RTL of 937e922, before the final registers, the harness without
their lemmas proved in 260 s, stray samples failed at step 22 in 192 s and
reach was covered in 15 s. The proof took three and a half times as long as
before the queue. With one pending register per branch, ``sby -f -j 2``
proved the earlier harness on the RTL of 884db26 in 73 s. Nearly all of the
time goes to the induction step.

A cover run on a copy of the harness at the RTL of 937e922 reaches a pass 4
cycles late at step 19, one 5 cycles late at step 22, and one 6 cycles late,
the bound, at step 25 (16 minutes). There branch 1's pass leaves behind the
passes of the seven other branches, which left in the 7 cycles before it.

Cover runs on a copy of the harness at d3b0e4a, with the pending registers,
put a pass exactly 9 cycles late at step 22 and a corrected sample 8 cycles
late at step 21. A sample 9 cycles late was not reached within 32 cycles.

On release 1.1's ``pimc_rx`` the first form of the harness, without the
lemmas (commit 515bfb9), fails as it must. ``abc pdr`` gave no answer in 20
minutes, so the failure was found by ``abc bmc3`` on the same harness with
branches 2 to 7 idle and fixed data, which only narrows it. It fails at step
59. Branch 1's sample of step 56, the last cycle of its window, is corrected
at once but loses the output register to branch 0. The sample of branch 1's
next item, taken at that item's ready edge (step 57), then spills and leaves
uncorrected at step 59 (``rxc_i`` 0x0500 where 0xFF00 was due). The lemmas
name registers of the two-entry ``pimc_rx`` and do not apply to release 1.1.

The proof leaves out resets after the first cycle and estimates later than
40 cycles after their ready pulse. With ready pulses 56 cycles apart a branch
never holds more than two items, so the proof does not reach the case the
final register was added for, ready edges 4 cycles apart or a closed and a
new item ready at one edge. The arrival-rule proof below covers it.

Arrival-rule proof
~~~~~~~~~~~~~~~~~~

``tb/formal/rx_arrival.sby`` proves that the final register and the two
entries are enough for one branch whose ready edges come as close as the
arrival rule allows. The harness ``tb/formal/rx_arrival.sv`` picks the branch
freely. Its items become ready one at an edge or as a closed and a new item
at one edge (``ready_closed_valid``, at most one branch per edge and only
with its ``ready_valid``). Any three consecutive items of the branch span at
least 60 cycles of ready edges and any four at least 120, so the edges T,
T + 4 and T + 60 are allowed, and so are a closed and a new item at T and
the next item at T + 60. Each item's estimate comes once, 10 to 40 cycles
after its ready edge, and the branch's estimates come in item order, as the
estimator delivers them. Each item gets one receive sample, 0 to 55 cycles
after its ready edge, where the branch's samples pair with its items in
order, as ``pimc_rx`` pairs them. The branches below it keep the receive rule
of ``rx_rule`` with its lemmas, and the branches above it are free, since they
never win the output register from it.

It asserts that the branch never counts ``RX_OVERFLOW`` (neither its receive
sample nor its estimate finds both entries taken), and that a picked receive
sample leaves on ``rxc`` once, as ``sat(r - e)`` with its own item's
estimate, at most 17 cycles after it and its estimate are both in. The
lemmas follow the branch's two newest items in the slots of ``pimc_rx``, the
finished sample of the item before them, and each finished sample's place
behind the final register. A run of lower branches holds the final register
for at most 7 cycles, as in ``rx_rule``, so a finished sample ahead costs at
most 8 cycles. A sample is finished by its item's age of 56, so the item of
the final register's sample is at most 71 cycles old. The item two later is
ready at least 60 cycles after it and finished at least 12 cycles after
that, so a branch never holds more than two finished samples, and the
tracked sample waits behind at most one of its own branch's. The fourth item
is ready 120 cycles after the first at the earliest, so by then the first
has left, and three places hold the rest. A k-induction of depth 1 proves
it. Without the pass queue the model is small, and the proof takes 36 s. A
first form of the harness, which allowed two finished samples ahead and
proved a bound of 25 cycles, took 47 s.

=========================== ================== ==============================================
Task                        Result             Run time and trace
=========================== ================== ==============================================
``prove``                   proved at every    36 s
                            depth
``estimates_reordered``     fails, as it must  18 s. Branch 1's closed and new items are
                                               ready at step 1. The new item's estimate
                                               comes at step 11 and the closed item's at
                                               step 12, so both wait in the entries, new
                                               item first. The closed item's sample reaches
                                               the pairing at step 14, does not match the
                                               first waiting estimate and finds both
                                               entries taken (``RX_OVERFLOW``). The task
                                               leaves out the lemmas and fixes every data
                                               word.
``stray_samples``           fails, as it must  8 s. A directed stream, since a free search
                                               was still below step 20 after several
                                               minutes: branch 0 has no item and sends a
                                               sample in every cycle from step 11, each of
                                               which leaves uncorrected at once. Branch 1's
                                               sample is corrected at step 12 and waits in
                                               the final register from step 14, and at step
                                               31 it has waited 18 cycles.
``reach``                   covered            7 s. A sample of a closed item leaves at
                                               step 13.
``closest_edges``           covered            26 s. A directed stream: branch 7's items
                                               are ready at 2, 6 and 62, the first two take
                                               their samples in the last cycles of their
                                               windows, and estimates of branches 0 to 5
                                               keep the output busy from 57. At step 63 the
                                               first item's sample waits in the final
                                               register, the second item's finished sample
                                               and the third item's raw sample take both
                                               entries, and the first leaves at step 64.
=========================== ================== ==============================================

The proof says nothing of passes, whose queue it leaves out, of a branch
whose lower branches also follow the arrival rule, of resets after the
first cycle, and of estimates later than 40 cycles after their ready edge.
The spec's argument for the arrival rule bounds the wait for the output
register by 24 cycles with every branch under the arrival rule, and that
bound is not proved.

The pass queue of ``pimc_rx`` is proved against any input stream by
``tb/formal/rx_pass_queue.sby`` (``make formal``). Every input of ``pimc_rx``
is free, the closed items and resets after the first cycle included, and no
receive rule is assumed. The harness asserts that ``pass_write - pass_read``
(5 bits) never exceeds 16, that neither write of a cycle lands on a word
still unread after that cycle's read, and that a pass picked freely as it is
written leaves on the pass port with the word it was written with. The lemma
is the count in the RTL's comment: the queued passes plus the entries with
``hold_kind == HoldRaw`` never exceed 16. Beyond it the induction needs only
that ``rx_take_bits`` and ``est_take_bits`` have at most one bit set, and
that the picked pass's word stays in its slot until it is read. A
k-induction of depth 1 proves all of them in 4 s.

The task ``shrunk`` must fail. It runs the checks without the lemmas on a
copy of ``pimc_rx`` that ``sed`` makes in the script, whose queue has 4
words indexed by pointer bits [1:0]. It ties the data words to zero and
leaves out closed items and later resets, which only narrows it. It fails as
it must in 47 s. The receive samples of steps 3 to 6 wait in their entries,
and from step 7 each cycle writes two passes against one read, so the count
reaches 5 at step 11. Branch 7's pass, written at step 8, leaves at step 12
as branch 1's, whose pass was written over it at step 10. A copy with 8
words indexed by bits [2:0] needs at least 16 receive samples to fill, and
``abc bmc3`` checked 16 steps of it without a failure before it was
stopped.

The proof does not show that the queue can hold 16 passes at once, and
outside the receive rule it does not show that each corrected sample hands
exactly one pass. Outside the rule the two passes of one cycle can also
belong to one branch, when a branch's estimates come out of item order (a
cover run reaches it at step 4). The count does not depend on it.
