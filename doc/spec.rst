Vieques-PIMC specification
==========================

Vieques-PIMC cancels passive intermodulation for the eight branches of the
radio unit. Every branch delivers one transmit sample and one receive sample
in each 64-cycle round of the 122.88 MHz core clock. For each transmit sample
we form three basis terms, run them through a complex FIR whose taps belong to
that branch, and subtract the estimate from the branch's receive sample. A
sign-error correlator accumulates the residual against the basis history, and
the host reads those sums and writes new coefficients over AXI4-Lite.

The block is one flat macro on IHP SG13G2 with six SRAM macros. Ports,
registers and every case where two requests meet are in ``interface.rst``.
This document gives the arithmetic, the schedule, the memories, the clocks
and resets, and the floorplan. The reference model in ``model/`` follows it
bit for bit.

Parameters
----------

========== ======= ===============================================
Name       Value   Meaning
========== ======= ===============================================
``LANES``  3 or 4  complex MAC lanes (L), set from the first synthesis
taps       2L      taps per term, so 6L complex products per sample
branches   8       slot b of every round belongs to branch b
round      64      core cycles, eight slots of 8 cycles
ring       16      history entries per branch and term
========== ======= ===============================================

The lane count moves the size and nothing else. Each sample needs 6L
products, which L lanes finish in six lane cycles whatever L is, so the
throughput and the latency do not depend on it.

The requirements accept 3 to 5 lanes, but five lanes have no schedule with
these macros. A lane takes one coefficient of 32 bits a cycle, and the two
coefficient banks give two words of two coefficients each, so four lanes is
the most that six lane cycles can feed. Five lanes would need 15
coefficient words a sample, which takes eight cycles of both banks, the
whole slot, and leaves no free cycle for the write buffer and the
correlator. The top level stops elaboration for any lane count other than 3
and 4.

Arithmetic
----------

Every rounding adds half and shifts right arithmetically, and every narrowing
saturates. We write ``rshift(v, s)`` for ``(v + 2^(s-1)) >>> s`` when s > 0
and ``v`` when s = 0, ``sat_u(v, n)`` for a clamp to [0, 2^n - 1] and
``sat_s(v, n)`` for a clamp to [-2^(n-1), 2^(n-1) - 1]. Complex values are
pairs (I, Q) and every operation on them acts on I and Q separately unless a
product is written out.

============== ===================================================== =========
Quantity       Definition                                            Format
============== ===================================================== =========
x              transmit sample (``tx_i``, ``tx_q``)                  s16 I/Q
p              ``sat_u((I^2 + Q^2 + 2^15) >> 16, 16)``               u16
q              ``sat_u((p^2 + 2^15) >> 16, 16)``                     u16
third order    ``sat_s(rshift(x * p, s3), 12)``                      s12 I/Q
fifth order    ``sat_s(rshift(x * q, s5), 12)``                      s12 I/Q
cross          ``sat_s(rshift(x * p_partner, sc), 12)``              s12 I/Q
coefficient    written by the host                                   s16 I/Q
product        basis times coefficient, exact                        s29 I/Q
self sum S     sum of the 4L third- and fifth-order products         s34 I/Q
cross sum C    sum of the 2L cross products                          s34 I/Q
estimate e     ``sat_s(rshift(S + C, so), 16)``                      s16 I/Q
corrected y    ``sat_s(r - e, 16)``, r the receive sample            s16 I/Q
correlation    sum of sign(y) times conj(basis), saturating           s32 I/Q
============== ===================================================== =========

``x * p`` multiplies both parts of x by the unsigned p (a 16 by 16 signed
times unsigned product of 32 bits). The basis generator uses no multiplier
wider than 16 by 16 and the lanes none wider than 12 by 16. Since
I^2 + Q^2 is at most 2^31, p is at most 32768 and q at most 16384, so the
saturation of p and q never acts, but it is built and modelled.

A lane product of basis b and coefficient c is
``(bI*cI - bQ*cQ, bI*cQ + bQ*cI)``. The sums are exact, so the order in which
the lanes add never shows.

The shifts s3, s5, sc and so are 5-bit fields of ``SHIFT`` (0 to 31). They
follow the shift-only quantisation of the letter "JPEG quantisation requires
bit-shifts only" (section "Approximate quantisation"): every scale factor is
a power of two, and a scale is applied by a rounding shift, never by a
multiplier.

Basis history
-------------

Branch b keeps its own sample index n, which counts the branch's accepted
samples from zero after core reset. The basis value of term t at lag k for
sample n is the term computed for sample n - k of the same branch, and zero
when n - k < 0. A sample's cross value is zero when its partner's sample of
the same round never came (see Pairing).

The FIR output for sample n is

  S = sum over k < 2L of ( T3[n-k] * a3[k] + T5[n-k] * a5[k] )

  C = sum over k < 2L of ( X[n-k] * ac[k] )

where T3, T5 and X are the branch's third-order, fifth-order and cross
values and a3, a5, ac its coefficients in the set that the item latched.
When an item is finished without its cross part, C = 0 (the cross values of
the older samples are not used for that item).

Items and work
--------------

An item is the work for one accepted transmit sample of one branch. When the
sample is accepted the item latches its partner, the four shifts, its
coefficient set (and whether the branch has committed a set yet), its
correlation set, its sample index n and the count of older samples,
``fill = min(n, 15)``. Lags above ``fill`` read as zero.

The work of an item comes in two parts. The self part (both self terms, 4L
products, four lane cycles) is released when the branch's own sample is
accepted. The cross part (2L products, two lane cycles) is released when the
later of the branch's sample and its partner's sample of the same round is
accepted. A third kind of entry, the close marker, takes no lane cycle and
finishes an item with C = 0.

Released entries wait in a work queue of 16 entries in the order of release.
When one acceptance releases several entries, cross parts go first, in
ascending branch order, and the self part follows. The self sum of a branch
waits in a per-branch register for the cross part or the close marker, and
whichever part of an item finishes second forms the estimate.

Pairing
~~~~~~~

Rounds are counted at branch 0. Every accepted sample of branch 0 starts a
new round, and every accepted sample carries the round number at which it was
accepted. The sample of branch b pairs with the sample of its partner a that
carries the same round number. The partner is the one that b latched, so a
change of ``PARTNER`` never moves an item that is already accepted.

- If a has a sample of the current round when b is accepted (this includes
  a = b), the cross value is formed at once and b's cross part is released
  together with its self part.
- Otherwise b's cross part is pending. When a's sample of the same round is
  accepted, b's cross value is formed from b's stored sample and a's power,
  and b's cross part is released.
- A pending cross part is closed when a new round starts (before the new
  branch-0 sample is handled), when another sample of b arrives, or 64
  cycles after b's own acceptance edge, whichever comes first. The item
  then gets a close marker, its cross value is zero, and ``CROSS_MISSED``
  counts it.

Cross values are formed one at a time, two cycles each, in ascending branch
order, so a value can wait behind others while its partner's next sample
arrives. Each branch takes the partner power it needs when its own
acceptance or its partner's acceptance is registered, and a value whose own
branch sends its next sample before the value is loaded moves, with its
operands, into a rescue register that is loaded ahead of every other value.
The tap-0 cross value is kept once per branch. When a sample of b, or of
b's partner, releases b's cross part while an older cross part of b has
still to read that register (its partner came late, after a missing sample
or a change of ``PARTNER``), the value is formed only once the older part
has left the lanes, and the new cross part waits at the front of the work
queue until then. The value still takes the power of the releasing sample.
This delays that item by a few cycles. It cannot occur while the map
stays fixed and every sample is present, because a pending part waits for a
partner later in the round and a value formed at once has its partner
earlier in the round.

Partner map rule
~~~~~~~~~~~~~~~~

With any partner map that is a permutation (neighbour, reverse, pairwise and
so on), one acceptance releases at most 8 lane cycles of work: 4 for the self
part, 2 for its own cross part if its partner came earlier, and 2 for the
one branch whose partner it is. A map that sends several branches to one
partner stays correct, but an acceptance can then release up to 20 lane cycles,
and the latency bound below holds only for permutations.

Arrival rule
~~~~~~~~~~~~

The transmit chain delivers branches in slot order. The sample of slot s
comes between cycle 8s and 8s + 4 of its round, so samples are at least four
cycles apart and every round holds at most one sample per branch. A round
may miss samples. Every sample inside this rule is accepted, and faster
samples can be ignored (``interface.rst``, Collisions). The design stays
correct for any order, but the latency bound assumes this rule.

Latency
~~~~~~~

Latency is counted in core cycles from the edge that takes the later of an
item's two transmit samples into the transmit port register to the edge that
loads its corrected sample into the output register, with the receive
sample already present and no host traffic. The budget, for an item whose
last part starts at once:

============================================================ =======
Step                                                         Cycles
============================================================ =======
acceptance and release into the work queue                   1
sequencer start and SRAM address register                    1
SRAM read                                                    1
lane cycles in the slot, 6 typical and 8 at most             6 to 8
multiply, then complex add and accumulate                    2
lane sum                                                     1
self plus cross                                              1
output shift, round and saturate                             1
transfer to the west edge                                    1
subtract, saturate, output register                          1
total                                                        16 to 18
============================================================ =======

With the arrival rule and a permutation map, a slot never starts with more
than 4 lane cycles of the previous slot's work outstanding (8 cycles of work
a slot, arrivals spread by at most 4). The worst item therefore ends at
18 + 4 = 22 cycles, inside the cap of 24. The bench measures the figure over
the neighbour, reverse and pairwise maps with in-slot offsets.

Lanes and swap streams
----------------------

The lanes multiply straight from the SRAM read stream, and tap 0 comes last
from the basis generator's per-branch registers. In lane cycle j of a part,
lane l multiplies the basis value of one (term, lag) by the matching
coefficient. The tables below fix that assignment for both lane counts.
``w_s[i]`` and ``w_c[i]`` are the history words of ring index i (see
Memories), "lo" and "hi" their two halves, and "reg" the generator register.

L = 4, self part (j = 0 to 3), with i0 = n - 7 + 2j:

===== ============================ ============================
Lane  Source                       (term, lag)
===== ============================ ============================
0     ``w_s[i0].lo``               (third, 7 - 2j)
1     ``w_s[i0].hi``               (fifth, 7 - 2j)
2     ``w_s[i0+1].lo``, reg at j=3 (third, 6 - 2j)
3     ``w_s[i0+1].hi``, reg at j=3 (fifth, 6 - 2j)
===== ============================ ============================

L = 4, cross part:

===== ===================== ============ ===================== ============
Lane  Cycle A source        (term, lag)  Cycle B source        (term, lag)
===== ===================== ============ ===================== ============
0     ``w_c[n-5].lo``       (cross, 6)   reg                   (cross, 0)
1     ``w_c[n-5].hi``       (cross, 5)   ``w_c[n-7].hi``       (cross, 7)
2     ``w_c[n-3].lo``       (cross, 4)   ``w_c[n-1].lo``       (cross, 2)
3     ``w_c[n-3].hi``       (cross, 3)   ``w_c[n-1].hi``       (cross, 1)
===== ===================== ============ ===================== ============

L = 3, self part:

===== ============================ ============================ ============================ ============================
Lane  j = 0                        j = 1                        j = 2                        j = 3
===== ============================ ============================ ============================ ============================
0     ``w_s[n-5].lo`` (third, 5)   ``w_s[n-4].hi`` (fifth, 4)   ``w_s[n-2].lo`` (third, 2)   ``w_s[n-1].hi`` (fifth, 1)
1     ``w_s[n-5].hi`` (fifth, 5)   ``w_s[n-3].lo`` (third, 3)   ``w_s[n-2].hi`` (fifth, 2)   reg (third, 0)
2     ``w_s[n-4].lo`` (third, 4)   ``w_s[n-3].hi`` (fifth, 3)   ``w_s[n-1].lo`` (third, 1)   reg (fifth, 0)
===== ============================ ============================ ============================ ============================

L = 3, cross part:

===== ===================== ============ ===================== ============
Lane  Cycle A source        (term, lag)  Cycle B source        (term, lag)
===== ===================== ============ ===================== ============
0     ``w_c[n-4].lo``       (cross, 5)   ``w_c[n-1].lo``       (cross, 2)
1     ``w_c[n-4].hi``       (cross, 4)   ``w_c[n-1].hi``       (cross, 1)
2     ``w_c[n-2].lo``       (cross, 3)   reg                   (cross, 0)
===== ===================== ============ ===================== ============

Each lane cycle reads at most one word from each history bank, because the
two words of a cycle always lie in different banks (see Memories). A value
whose lag is above the item's ``fill`` is replaced by zero at the lane
input, and a branch that has never committed a coefficient set multiplies
by zero coefficients.

Memories
--------

============== ================================= ============================================
Instance       Macro                             Contents
============== ================================= ============================================
``hist_bank0`` RM_IHPSG13_1P_256x64_c2_bm_bist   basis history, self words of even index,
``hist_bank1`` RM_IHPSG13_1P_256x64_c2_bm_bist   cross words by bit 1 of the index
``coef_bank0`` RM_IHPSG13_1P_256x64_c2_bm_bist   coefficients of lanes 0 and 1
``coef_bank1`` RM_IHPSG13_1P_256x64_c2_bm_bist   coefficients of lanes 2 and 3 (lane 2 at L = 3)
``acc_bank_i`` RM_IHPSG13_2P_512x32_c2_bm_bist   correlation I, port B reads, port A writes
``acc_bank_q`` RM_IHPSG13_2P_512x32_c2_bm_bist   correlation Q, port B reads, port A writes
============== ================================= ============================================

Every macro sits behind ``pimc_sram_1p`` or ``pimc_sram_2p`` with A_DLY and
B_DLY tied to 1 and the BIST pins tied off. Each read port has a capture
register at the macro pins and a one-word skid register behind it.

History words
~~~~~~~~~~~~~

A basis value packs as ``{Q[11:0], I[11:0]}``. Ring index i is the sample
index n modulo 16.

============ ========================== ============================== =======================
Word         Bits [23:0]                Bits [47:24]                   Bank and address
============ ========================== ============================== =======================
``w_s[i]``   third order of index i     fifth order of index i         bank i[0], address 8b + i[3:1]
``w_c[i]``   cross of index i - 1       cross of index i               bank i[1], address 64 + 8b + {i[3:2], i[0]}
============ ========================== ============================== =======================

Bits [63:48] are written as zero. Each branch takes 8 self and 8 cross words
in each bank, 128 of the 256 words. Storing every cross value twice lets any
pair of neighbouring lags be read as one word, so both parities of n fill
the cross part's two lane cycles (for even and odd n alike).

Every accepted sample writes two words. The self word is written in the
self part's last lane cycle, into the bank that the part does not read in
that cycle (the part reads index n - 1 and writes index n, of the other
parity). The cross word ``w_c[n]`` is pushed into a twelve-entry write
buffer when the cross value of n is formed, or when its item is closed (with
a zero cross value), and the buffer writes its oldest entry into any cycle in
which that bank is free. The previous cross value of each branch is kept in
a register to fill the low half. When an item is closed while the value of
the item before is still being formed, the close waits for that value and
its word is pushed after the value's own. A lane part of sample n + 1 reads
``w_c[n]`` no sooner than 56 cycles after it is pushed, and the buffer
drains at least 8 words per round, so the lanes never read a word that
is still in the buffer.

With every permutation and arrival spread of the rules above, the buffer
peaks at 8 entries (the reverse map reaches 8 at every offset; the model's
``--buffer-sweep`` computes this). The buffer has 12 entries, so within
those rules it never stalls the pipeline. To keep it safe beyond them, the
scheduler raises the stall for one cycle whenever 11 entries are waiting.
A stall inside the rules would cost latency: with a stall at 7 entries the
sweep found items ending at 24 cycles.

Coefficient words
~~~~~~~~~~~~~~~~~

Lane cycle c of an item is numbered 0 to 3 for the self part and 4 (A) and
5 (B) for the cross part. The coefficient of lane l in cycle c of branch b,
set s, is stored in bank ``l >> 1``, address ``16b + 8s + c``, half
``l & 1`` (bits [31:0] or [63:32], each ``{Q[15:0], I[15:0]}``). Each bank
holds 128 words. The host addresses a coefficient by (branch, set, term,
lag), and the core maps it to (cycle, lane) by the tables above.

Correlation words
~~~~~~~~~~~~~~~~~

The accumulator of (set s, branch b, term t, lag k) is at address
``256s + 32b + 8t + k`` in both macros, I in ``acc_bank_i`` and Q in
``acc_bank_q``. Terms are 0 (third), 1 (fifth) and 2 (cross).

Power-up contents
~~~~~~~~~~~~~~~~~

The design never depends on SRAM contents at power-up. History lags above
``fill`` read as zero, coefficients are zero until the branch's first
commit, and the first pass over each correlation tap after a flip (or after
core reset) overwrites instead of adding.

Coefficient sets
----------------

Every branch has two coefficient sets and an active-set bit. The host
writes the inactive set and commits it through ``COMMIT``. The core toggles
the active bit and sets the branch's committed bit at the edge at which it
registers the commit, and every sample of that branch accepted from then on
latches the new set. A write into the active set is refused with SLVERR.
A write into the inactive set is held while an item of that branch that
latched this set has not finished its coefficient reads (its last lane
cycle, or its close marker, has not passed). This covers the case where the
host commits and at once rewrites the set that was just retired.

Correlator
----------

A pass is one update of the correlator with one residual. Every corrected
sample that was paired with an estimate queues a pass in a queue of 64 (branch b, the item's
ring index m, its ``fill``, its correlation set and the sign of the
residual). Uncorrected samples queue none.

A pass reads one history word and updates the two taps that the word
holds. Branch b keeps a rotation step r, 0 after core reset and advanced by
one modulo 3L after every pass of that branch. Step r < 2L reads
``w_s[m-r]`` and updates (third, r) and (fifth, r). Step r = 2L + j reads
``w_c[m-2j]`` and updates (cross, 2j) from its high half and (cross, 2j + 1)
from its low half. The rotation never runs ahead of the branch's sample
count, so every word it reads has been written. Each tap then gets one
read-modify-write on the accumulators, one tap a cycle:

  sI = +1 if yI >= 0 else -1,  sQ likewise

  dI = sI*bI + sQ*bQ,  dQ = sQ*bI - sI*bQ

  A = d on the first pass of step r of branch b since the set was last
  made active, else sat_s(A + d, 32)

The rotation visits every tap of a branch once in 3L residuals. A pass
needs one history read, so the correlator uses 8 of the 24 free history
cycles of a round, and its reads can follow each other in consecutive free
cycles. A first version read two words a pass. Its passes then needed both
words of a free two-cycle window between lane parts, slot 7 of the
neighbour map has no such window, and up to a third of the passes were
lost to a full pass queue. A read waits while its word is still in the
write buffer. A granted pass waits in a flight list of 32 until its word is
back and the update stage, which takes a pass every other cycle, loads it,
so up to 31 reads can run ahead of the updates.

Pass queue depth
~~~~~~~~~~~~~~~~

The queue must take every pass that a stream inside the arrival and
receive rules can make while the correlator waits for history reads. We
count, over a busy period of n rounds in which the queue is never empty,
the passes that can arrive against the reads that the correlator is sure to
get. The count is the same at both lane counts, because LANES 3 only adds
free cycles.

Arrivals. A pass comes when its sample is corrected, 11 to 71 cycles after
its item's ready edge (the estimate needs 11, the sample may come 55 cycles
late, and its pass then waits up to 15 cycles behind others in the receive
side's queue of 16). A branch's ready edge of round k lies in cycles 64k to
64k + 68 of the round count, so n rounds take the passes of at most n + 2
items of each branch, 8(n + 2) in all.
Stalls only delay estimates, so they add no passes to a period.

Reads. With eight branches the lanes use both history banks in 48 cycles of
a round and leave 16 cycles with both banks free. At LANES 3 the second
cross cycle also frees one bank, which we leave out. The scheduler gives
a free cycle to the correlator unless the write buffer writes the bank that
the correlator's next pass reads. A stalled cycle freezes the correlator,
and the lanes take the lost cycle back from the next free one, so a stall
costs one read. Inside the rules only a forced host access stalls, since
the write buffer peaks at 8 words and stalls at 11. Two forced accesses of
one kind lie at least 17 cycles apart because each waits 16 cycles first,
and accesses of different kinds do as well, since the bridge holds one
window request at a time and a new one waits its own 16 cycles. n rounds
thus hold at most floor(64n/17) + 1 stalls. The lanes may also begin the
period with up to 12 lane cycles of work (a part waits at most six cycles,
plus the stalls not yet made up). The correlator asks for a read in every
cycle in which it holds a pass and its flight list has room, except the
cycle in which its issue stage loads a pass after standing empty, which
costs one cycle at the start of the period.

Bank. A branch's 2L self passes in a row read one bank, and branches in
step read the same one. The write buffer writes the cross word of sample n
into the bank of bit 1 of n, so it writes that bank in two rounds of every
four. In n rounds it writes the correlator's bank at most 4n + 4 times, plus
the 8 words it may hold when the period begins. A pass whose word is still in
the buffer waits for it among those writes.

The reads in n rounds are therefore at least
16n - 13 - (floor(64n/17) + 1) - (4n + 12), and the fill is at most
8(n + 2) less that figure:

===== ========= ======== ================ ========
n     Arrivals  Stalls   Reads, at least  Fill
===== ========= ======== ================ ========
1     24        4        0                24
2     32        8        0                32
3     40        12       0                40
4     48        16       7                41
6     64        23       24               40
10    96        38       57               39
===== ========= ======== ================ ========

The table is taken at round ends, and that is not enough. After three
rounds with no reads the queue holds 40, and the next round's 8 passes can
arrive in its cycles 11 to 18, ahead of that round's reads. Counted cycle by
cycle with the same facts, the fill can reach 49 in the fifth round, and a
search of every state of those facts over the first six rounds
(``tb/formal/pass_queue_search.py``) puts the peak at 52. Written as
counters (``tb/formal/pass_queue_bound_count.sv``), the same facts are
proved by 1-induction never to exceed 57, with the invariant that the
passes waiting or still to come, plus the lane and buffer budget carried
into the next round, stay within 45. The queue of 64 has a margin of 7
over that bound, and the bench takes 57 as the deepest fill that it
accepts.

Flight list. The margin of reads over arrivals is small, about a quarter of
a pass a round, so every free cycle counts. A granted pass waits in the
flight list until its word is back and the update stage takes it, and the
update stage takes a pass every other cycle, since each pass makes two
read-modify-writes on the accumulators. In a run of free cycles the list
therefore fills by one entry every two cycles. With the list of 8 of the
first RTL of release 1.3 (7 passes in flight), a run of 16 free cycles gave
12 reads, the first cycle going to the issue stage's load. The lanes can
leave such a run at the end of a round and take their carried 12 cycles in
the next, and the write buffer can take its 8 writes in that next round, so
rounds with a run of free cycles and rounds with none alternate. The
correlator then read about 6 passes a round against 8 arrivals, and the
queue rose by about 2 a round. Against the count's budgets and the
scheduler's grant rule, that stream dropped a pass in cycle 916
(``tb/formal/pass_queue_corr_bound.sby``, ``alternating_depth8``), and 509
of 20,000 random streams of those facts dropped passes
(``scripts/queue_streams.sh``).

The list of 16 of 60eb8cf (15 passes in flight) gave 28 reads in a run of
29 free cycles, which covers the 16 free cycles of a round and the 12
carried, and the alternating stream stayed at 48. The count's facts also
let a run of free cycles span two rounds, the last 5 cycles of one and the
first 26 of the next, while the budgets block the rounds between down to 0
to 8 free cycles (design review R4-4). That list was full after 28 reads of
such a run, so five rounds gave 37 reads against 40 arrivals. On a copy of
the correlator's RTL with the list of 16, the queue passes 57 in cycle 1428
and drops a pass in cycle 2132 (``tb/formal/pass_queue_corr_induct.sby``).

The list now has 32 entries (31 passes in flight), the next power of two
above the 28 reads of that run, so that the pointers wrap without a modulo.
It is full only after 60 reads of a run of free cycles. The bound does not
rest on the list never filling. The count's lane budget is a ceiling, so
those facts can leave a whole round free, and in a simulation of them the
heaviest stream, let go after about 300 cycles, filled the list to 30
entries, one short of full. What matters is when the list fills. It fills
only at the end of a long run of reads, and such a run has used nearly
every pass that was waiting or still to come when it began, so the free
cycles that a full list skips cannot lift the count's excess over 45.
``run_induct`` in ``tb/formal/pass_queue_corr_bound.sby`` proves by
4-induction on the correlator's RTL, under the count's facts, that the
queue never holds more than 57 passes and never drops one. With the list
of 16 the same induction does not close, and the stream of R4-4 breaks its
assertions at step 600. ``doc/verification.rst`` gives its invariants and
the bounded checks beside it.

The count's facts are looser than the design. While all eight branches
send, each acceptance releases at least 4 lane cycles and the slots are
accepted at most 12 cycles apart, so the lanes leave runs of at most 8 free
cycles. A longer run needs branches that miss rounds, and those bring fewer
passes. In a probe build of the bench, 24 rounds in which branches 5 to 7
miss every other round left runs of 33 free cycles with passes waiting, and
at LANES 4 the list of 8 was full with passes waiting in 9 cycles, but the
queue emptied within each run and nothing was dropped.

A bounded check of the joined scheduler and correlator with the heaviest
stream of the count and the host's real stall rule reached 44 at cycle 212.
The cross-kind stall spacing of 17 cycles, which the count uses, is proved
on the scheduler and correlator together (``spacing``, abc pdr).

No stream through the whole design has come near these figures. The deepest
fill in 3,000 random streams of the rules (1,500 at each lane count) was 20
at LANES 4 and 15 at LANES 3, and the first segment of the ``config`` run,
the worst of them made directed, reaches the figures in
``doc/verification.rst``. The bench reads ``PASS_PEAK`` and
``PASS_DROPPED`` at the end of every run and fails a run whose queue filled
beyond 57 or dropped a pass. The model never drops a pass.

With the queue of 16 of release 1.2 the same count allowed drops, and the
directed segment dropped passes at LANES 4 (``doc/verification.rst``).

The facts of the RTL that the count uses are proved by 1-induction in
``tb/formal/pass_queue.sby``. They are the correlator's grant in a cycle that
the lanes and the write buffer leave free, one user for each bank port, the
stall's sources and the 17 cycles between forced accesses of one kind, and
the correlator's issue, queue count and flight list. ``tb/formal/pass_queue_bound.sby``
holds the counter model, the cross-kind spacing and the bounded checks of
the joined RTL, and ``tb/formal/pass_queue_corr_bound.sby`` the
correlator's RTL against the scheduler's grant rule and the count's budgets.

Snapshot
~~~~~~~~

Correlation sums are double-buffered. The host writes ``SNAPSHOT``, and at
the edge at which the core registers it, the active correlation set flips.
Samples accepted from then on latch the new set, and their passes go to it.
Items that latched the old set still finish into it, and ``STATUS.snap_busy``
stays high until the last of them has retired (its pass written, or the item
ended without a pass). The frozen set then holds exactly the passes of the
items accepted before the flip, whatever stalls came in between. The host
reads it through the correlation window. A tap that no pass visited since
its set was last made active, or since core reset, reads as zero. A
snapshot written while ``snap_busy`` is high is held until it falls.

Receive side
------------

An item becomes ready at the acceptance edge of its later transmit sample.
An item closed without a cross part becomes ready at the acceptance edge of
the sample that closed it, or at its own acceptance edge plus 64 for a
time-out. A receive sample of branch b accepted at edge t can pair with a
ready item of b whose ready edge T satisfies 0 <= t - T <= 55, its window.

A branch keeps its two newest ready items. A branch's ready edges usually
lie a round apart, but a missing transmit sample or a change of
``PARTNER`` can bring two of them within a few cycles, and the windows of
both then hold a sample. Such a sample pairs with the older item while
that item is unpaired, and with the newer one otherwise. When one
acceptance closes a branch's pending item and makes the branch's new item
ready at once, both become ready at that edge and the closed item is the
older one. For example, with
the pairwise map and branch 3's round-1 sample missing, branch 2's round-1
item is closed at the round-2 start (edge 128) and its round-2 item gets
ready at branch 3's next sample (edge 152). A sample at edge 158 is then
corrected with the round-1 estimate, and one at edge 164 with the round-2
estimate. Under the arrival rule an item is ready no later than the next
sample of its branch, whose samples lie at least 60 cycles apart, so three
consecutive ready edges of a branch span at least 60 cycles and no sample
falls in three windows.

Receive rule
~~~~~~~~~~~~

The receive chain keeps the radio's round. It delivers one receive sample
per branch per round, for the item of that round, 0 to 55 cycles after the
item's ready edge, and the port takes at most one sample per cycle over all
branches. The first sample of a branch can come late in its window and the
next one at the following ready edge, so two samples of one branch may come
in consecutive cycles.

Each branch has two entries, kept in receive order, and a final register
ahead of them. An entry holds an estimate that waits for its sample, a
sample that waits for its estimate, or a finished sample. The older entry
leaves at the edge at which its sample is finished, for the output register
or, when another branch gets that, for the final register, provided the
final register is empty or its own sample leaves at that edge. Otherwise it
leaves with the final register's sample. The output register takes the
oldest finished sample of the lowest branch that has one, the final
register's first.

These three places are enough for every stream inside the arrival and
receive rules. Take item k of a branch with ready edge T(k), sample edge
s(k) and estimate edge e(k):

- A branch's transmit samples lie at least 60 cycles apart, and an item is
  ready between its own sample and the branch's next one. Hence
  T(k + 2) >= T(k) + 60 and T(k + 3) >= T(k) + 120, and the samples of
  items k and k + 3 lie at least 65 cycles apart.
- The estimate is at the subtractor 11 to 23 cycles after T(k) when nothing
  stalls (the latency cap of 24 less the output register), and each stalled
  cycle adds one. Inside the rules only a forced host access stalls, at
  most once in 17 cycles, so e(k) < T(k) + 30.
- While the output register takes only samples of branches 0 to b, every
  sample it takes was finished in that period, so it came at most 30 cycles
  before the period began. A window shorter than 65 cycles holds at most
  three samples of a branch, 24 of eight branches, so such a period ends
  within 24 cycles, and a finished sample waits at most 24 cycles for the
  output register.
- Item k is therefore held from T(k) at the earliest until at most
  T(k) + 55 + 24, before T(k + 3), and a branch holds at most three items
  at a time. When item k + 2 needs room, from T(k + 2) >= T(k) + 60, item
  k's estimate has expired or been paired and its sample is finished, so it
  sits in the final register or has left, because item k - 1 left before
  T(k + 2). Items k + 1 and k + 2 take the two entries.

Eight branches take 16 entries of 36 bits (kind, label and both halves of
the sample) and 8 final registers of 33 bits. Outside the rules a sample or
an estimate can find both entries of its branch taken. It is then
discarded and counted, as the table below states, and the entries already
held keep their order.

============================================== ==============================================
Event                                          Outcome
============================================== ==============================================
receive sample matches an item                 corrected with its estimate, as soon as the
                                               estimate is present
receive sample matches no item                 leaves uncorrected at once, ``RX_UNMATCHED``
second receive sample in one item's window     leaves uncorrected, ``RX_OVERRUN``
item window passes without a receive sample    estimate discarded, ``EST_EXPIRED``
item becomes ready while the item two before   that item discarded, ``EST_EXPIRED``
it is still unpaired (outside the arrival
rule)
receive sample finds both entries of its       discarded, no corrected sample, ``RX_OVERFLOW``;
branch taken (outside the receive rule)        the item can still pair with a later sample
estimate finds both entries of its branch      discarded, ``RX_OVERFLOW``; its sample leaves
taken (outside the receive rule)               uncorrected and hands over no pass
============================================== ==============================================

Inside the receive rule every receive sample gives exactly one corrected
sample, and the corrected samples of one branch leave in receive order.
Corrected samples of different branches can leave in any order. When
several are ready in one cycle, the lowest branch goes first and the others
wait. Each corrected sample that matched an item hands one pass to the
correlator, which carries the index, fill and correlation set of the item
whose estimate corrected it.

Passes leave the receive side through a queue of 16, one per cycle, in the
order in which they were made. A cycle can make two, one for a receive
sample that meets its waiting estimate and one for an estimate that
completes a waiting sample of another branch (a branch's estimates come in
item order, so the two never belong to one branch). A pass either comes
from the cycle's receive sample or from a raw sample that waits in an entry,
so the queued passes and the raw entries together grow by at most one a
cycle, and only while the queue is empty. A sample that is then stored or
completed needs an entry that is not raw, so the two together never pass
16 and the queue never overflows, for any stream.

This rule pairs by time, not by count. A lost receive sample costs one
expired estimate. Where the windows of two items of the branch overlap, the
next sample pairs with the older item instead, and the newer item's
estimate expires. A core reset or a receive stream that starts early leaves
the first samples uncorrected instead of shifting the pairing by a round.

Stall
-----

The scheduler ``pimc_sched`` grants every SRAM port in every cycle. It knows
next cycle's pipeline requests one cycle early. The swap streams and the
self-word writes have reserved cycles, the write buffer and the correlator
use free cycles, and the host gets free cycles only. A host request that has
waited 16 cycles gets its port in the next cycle, and the scheduler asserts
``stall`` in that cycle. A buffer with 11 entries does the same. The stall is
a register, copied once for each region it drives (history, coefficients,
lanes and FIR, correlator), and each copy reaches its clock-gate enables and
SRAM enables in the same cycle.

A stalled cycle changes no pipeline register and issues no pipeline SRAM
access. The skid register of each read port takes the word that arrives on
a stalled edge and hands it on in the first cycle after the stall, so no
read in flight is lost or used twice. The transmit and receive port
registers, the acceptance logic, the basis generator, the receive pairing,
the write buffer and the output register are never stalled. Everything that
decides which value a sample gets (latched fields, pairing, ready edges,
windows and snapshot sets) is decided there, so a run with other stalls
gives the same corrected samples and correlation sums, only later.
``STALL_COUNT`` counts stalled cycles.

Clocks, resets and modes
------------------------

========== ====================== ================= =============
Clock      Source                 Functional period Shift period
========== ====================== ================= =============
core_clk   port, south edge       8.138 ns          40 ns
host_clk   port, south edge,      16.276 ns         40 ns
           divided by two, rising
           edges aligned
========== ====================== ================= =============

The two clocks come from one source, so host-to-core and core-to-host paths
are timed, not synchronized. The host side holds a request (valid, write,
address, data) in registers for the whole transfer, and the core takes it
once on a core edge, then answers on its own registers, which the host side
samples. Both directions use a four-phase handshake, so a request is taken
exactly once whichever edge it lands on.

Each domain has its own reset, asserted low at its port, and one
``pimc_reset_sync`` (two stages, asynchronous assertion, synchronous
release). Most registers are cleared asynchronously by its first output.
Registers that the other domain samples, the logic that feeds them, and every
register that reaches an SRAM macro pin take its second output, which falls
at the first clock edge after the port falls. Such a register therefore only
changes on an edge of its own clock, so an asynchronous reset can never clear
half of a request while the other domain samples it, nor move a macro pin
inside its setup window. Both outputs rise with the second stage, so every
register of a domain leaves reset at the same edge.

=================== ==============================================================
Reset               Effect
=================== ==============================================================
``core_rst_n`` low  Core registers return to their reset values (``interface.rst``).
                    Transmit and receive samples are ignored and ``rxc_valid`` is
                    low. The AXI port accepts host-domain registers only, and a
                    core-domain access already accepted ends with SLVERR.
after core reset    The transmit input ignores samples until the first sample of
                    branch 0, so every branch starts in the same round.
                    ``TX_IGNORED`` counts the ignored samples.
``host_rst_n`` low  Every AXI ready and valid is low. ``SCRATCH`` returns to 0. The
                    core keeps running with its last configuration, which lives in
                    the core domain.
=================== ==============================================================

The modes are ``func`` (``test_mode`` = 0, ``scan_en`` = 0) and ``shift``
(``test_mode`` = 1, ``scan_en`` = 1). Full scan uses eight chains,
``scan_in[7:0]`` to ``scan_out[7:0]``: one chain carries the host domain and
seven carry the core domain. In ``shift`` the clock gates are open (their
test enable is ``scan_en``) and the resets come straight from their ports
(``test_mode`` bypasses the synchronizers). The RTL has the scan ports with
``scan_out`` tied low, and the flow replaces and stitches the flops.

Floorplan
---------

The core is sized from 53% utilization (standard cells and macros over the
core area) at 1.4:1, from the first full-size synthesis. The six macros
(674,000 um2) form a column on the east edge in three facing pairs: history
at the north, coefficients in the middle and accumulators at the south. In
each pair the upper macro is R0 and the lower MX, so both pin edges face a
shared channel of 150 um that holds the capture, skid and driver registers
and room for hold buffers. All of a macro's pins lie on that one edge, and
no vertical routing crosses a macro, so every channel net leaves westward
along the channel. At 90 um the coefficient channel overflowed in global
routing (``runs/route_channels.rst``).

============== ============== =========== =============================
Pair           Macro size     Pair height Column
============== ============== =========== =============================
history        784.5 x 118.8  327.6       north
coefficients   784.5 x 118.8  327.6       middle
accumulators   685.5 x 219.8  529.5       south
============== ============== =========== =============================

The column is 1,365 um of macros and channels plus the gaps between pairs,
about 1,410 um. If the core comes out shorter, the accumulator pair turns to
lie along the south edge at the east end.

The first full-size synthesis came out at about twice the planned 30,000
cells (``runs/place_rtl.rst``), and LANES = 3 came nearest the plan. The plan
was corrected to the synthesized size, not padded or cut:

==================================== ==========================
Quantity                             Value (commit 888b51f)
==================================== ==========================
standard-cell area at the floorplan  1,011,709 um2 (scan flops in)
macro area                           674,022 um2
core area at 53%                     3,180,600 um2
core at 1.4:1                        2,111.5 x 1,508.2 um
die, with the ring margin            2,133.6 x 1,530.9 um
==================================== ==========================

The core is taller than the column, so the column stands upright, and its
east 800 um leave the west 62% of the core to the logic: the basis generator below the transmit pins at the north, the lanes in
the middle, the receive and corrected-sample registers in a narrow band at
the west edge, the correlator beside the accumulator channel, and the host
bridge near the AXI pins at the south. Signals route on Metal1 to Metal5. The
grid uses Metal1 rails, Metal5 straps over each SRAM to cross its Metal4
supply pins, and TopMetal1 straps, which are the block's supply pins.

Clocking plan
-------------

Each clock has one tree, rooted at its pin on the south edge. The target is
a core_clk insertion delay of at most 2.5 ns at the slow corner, with the
registers within 0.3 ns of one another, so that no path loses more than a
few tenths of a nanosecond to the 5% derates on its unshared clock path.

The target follows from the die and the kit's clock buffer. The farthest
register lies about 2,600 um of wire from the clock pin (from the pin to the
middle of the die, then half its perimeter). With a repeater every 400 um,
a path holds about seven repeaters and five branching and leaf stages of
``sg13g2_buf_16``, at 0.09 to 0.13 ns each at the slow corner, or about
1.3 ns. A clock gate (``sg13g2_slgcp_1``, 0.3 to 0.55 ns) and a gated
subtree of at most 64 registers (two buffer levels, about 0.25 ns) bring a
gated register to about 2.1 ns. A repeater every 100 um, the tree builder's
usual spacing, adds about 0.6 ns.

The tree is built from the data flow:

- Synthesis gives every shared enable its own clock gate. A gate that would
  sit behind an RTL gate takes the root clock and the AND of both enables
  instead (``flow/flatten_gates.py``), so that no register is behind two
  gates.
- Before the tree, a gate whose registers spread over more than 64
  registers or 300 um is cloned, each clone taking the registers of one
  region, and each gate is placed at the centroid of its registers
  (``flow/cts_pre.tcl``).
- The tree builder places repeaters every 400 um and balances the gated
  and ungated branches with delay buffers.
- After the tree, each leaf net whose registers arrive more than 0.08 ns
  before the mean gets tree buffers in front of them (``flow/cts.tcl``).

The SRAM clock pins are taken off the tree before it is built and hang on a
branch of their own (a tap buffer, a driver beside the middle of the column
and one buffer per macro). The branch is tapped where the tree reaches it
about 0.8 ns before the core registers' mean arrival, which covers the
macros' input hold of 0.8 to 1.0 ns at the slow corner and widens the read
path by the same amount. host_clk has its own, smaller tree, and a short
chain of tree buffers at its pin brings the host registers to the core
registers' mean arrival, since the paths between the two clocks are timed.
The port budgets count from the mean arrival.

The stall register and its five copies are kept through synthesis, and
each copy is placed beside the enables and clock gates that it drives. The
stall still reaches every enable one cycle after its register, and the six
registers form the path group ``stall``.

Register-to-register paths
--------------------------

Every path between two registers must fit its logic, wires aside, into
about 70% of the period that is left after the setup uncertainty and the 5%
derates at the slow corner, which is about 5.0 ns of cell delay. Release 1.0
missed setup at the slow corner by up to 1.368 ns, and its path report
(``runs/paths_release.rst``) put the misses into five cones of logic depth.
Each was cut in the RTL without a change of the sample schedule:

============================== ================== ==========================================
Cone                           Release 1.0 slack  Change
============================== ================== ==========================================
work queue release into the    -1.368 ns          head entry registered with its fields
scheduler
host read into ``core_rdata``  -0.439 ns          read data registered beside its source
lane products                  -0.393 ns          products kept in carry-save form
host-to-core requests          -0.173 ns          request decodes registered on core_clk
basis generator squares        -0.053 ns          operands chosen a stage early
receive pairing                -0.056 ns          branches held one-hot
============================== ================== ==========================================

While the work queue was empty, the sequencer took its head from the release
registers through a 17-way priority select and a lookup of the item's
fields, and every next-cycle decision of the scheduler (stall, grants, set
counts, clock-gate enables) followed it. The first released entry is now
chosen at the release edge with its fields, prepared for both outcomes of
the acceptance, which picks one last. The queue front is registered with its
fields too. A front that is written at the same edge can only be the first
or the second released entry, since the queue is then empty, so no write
bypass sits on its path. The item's fields stay unchanged while any of its
entries waits, because a branch never accepts a sample while its two newest
items are both unfinished. The sequencer's head is then a 2:1 select of
registers.

A lane forms its complex product from the four real products of the basis
value and the coefficient, each 12 by 16 bits. The multiply stage reduces
the partial-product rows of each complex part to two carry-save rows modulo
2^30, with the rows' sign offsets in one constant row, and holds no carry
chain. The accumulate stage adds both rows to the sum in one 3:2 level and
one carry chain. The sum is exact in 30 bits, so the wrap of the rows never
shows. The operand stage only registers the basis value and the coefficient.

A history window read is answered from a register beside the history banks
that holds the chosen 32-bit half, so the read data crosses the die from a
register, one core cycle later. The coefficient banks register their
response select from the held request. The host bridge registers on
core_clk, a cycle before a take, the decodes that the take needs (register
select, snapshot check, refusal of a write into the active set, and whether
it answers at once), so host-to-core paths end there.

The basis generator starts each square's partial-product sum with the
rounding constant 2^15 and chooses the shared multiplier's operands a stage
early. The receive side and the FIR capture stage hold branches one-hot, so
an entry is picked by an AND-OR, and so does the correlator's flight list
with its head. The update stage keeps the select of the word's half in a
register of its own. With a binary head, run R7's layout missed setup by
0.42 ns on the head's buffer chain to the update word and by 0.33 ns from
the step through the half select to the delta.

RTL freeze
----------

The RTL was first frozen at commit 888b51f, after the first full pass to a
routed layout and a whole sign-off run, and the outline was fixed then.
Release 1.0 missed setup at the slow corner in five cones of logic depth,
and the cuts of Register-to-register paths reopened the RTL once. It was
frozen again at commit d668419, the last of those cuts. Release 1.2
reopened it for the receive side: a matching receive sample that found its
branch's holding entry taken left uncorrected (design review R3-1), and two
smaller faults came up with it (R3-2, R3-3), frozen again at c2666e8.
Release 1.3 reopened it for the correlator: a stream inside the rules
filled the pass queue of 16 and dropped passes at LANES 4 (design review
R4-1), frozen at 7f98bb5 (the queue of 64 with its registered head,
``PASS_PEAK`` and the lane-count check). It was reopened once more for the
correlator's flight list, which could fill in a run of free cycles and let
the correlator fall behind the arrivals under the count's facts (R4-3, the
list of 16 at 60eb8cf), and again when a run spanning two rounds filled
that list too (R4-4), frozen at a974855, the flight list of 32 (c1f3f2d)
with its one-hot head. Release 1.5 reopened it for failing tests of the
receive pairing, transmit acceptance and the two resets, and it is frozen
at commit 6aa5338.
The outline stays as it was fixed:

============================ ===================================
Item                         Value
============================ ===================================
die                          2,133.60 x 1,530.90 um (3.266 mm2)
core                         2,111.52 x 1,508.22 um
core margin                  11 um on each side
sizing                       53% at 1.4:1 from the area of 888b51f
pins                         ``flow/pins.tcl`` (sides and order)
SRAM column                  east edge, three pairs, 150 um channels
============================ ===================================

A later RTL change needs its reason from a report, a review finding or a
failing test, and is recorded with it.

Departures from the plan
------------------------

Three rules differ from the architecture plan, each because a case of the
review showed the plan's rule failing:

- Cross words hold the cross values of index i - 1 and i, with the bank set
  by bit 1 of i. With pairs of even and odd index, the two parities of n
  needed different coefficient pairings, and one of them took three lane
  cycles.
- The self word is written in the self part's own last lane cycle, and only
  cross words use the write buffer. Under the reverse map the plan's buffer
  of four words overflowed after slot 5.
- Receive samples pair by time against the item's ready edge, not with the
  oldest item in flight. With the plan's rule one lost receive sample
  shifted every later pairing by a round.

The correlator reads its operands from the history banks, one word a pass,
instead of taking them from the swap stream of the next sample, because the
residual of a branch whose partner comes later in the round is not known
when that stream passes.
