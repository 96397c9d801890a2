Correlator passes lost to a full queue
======================================

The first bench runs on the whole RTL (commit e436b6a, LANES 4) matched the model
on every corrected sample, but 11 of the 12 runs failed on the correlation sums
and on ``PASS_DROPPED``. The correlator lost between 13% and 36% of its passes.

.. list-table::
   :header-rows: 1

   * - run
     - PASS_COUNT expected
     - PASS_COUNT got
     - PASS_DROPPED
   * - workload
     - 0x100
     - 0xB4
     - 0x4C
   * - latency
     - 0x120
     - 0xBD
     - 0x63
   * - commit
     - 0x3A0
     - 0x250
     - 0x150

Cause
-----

A monitor on the scheduler in the ``latency`` run counted 1,833 cycles in which
the correlator asked for a history word and 378 grants. In 2,814 cycles both
banks were free, but the correlator asked in few of them. A pass read the self
word and then the cross word of one index, and the fetch stage waited for both
words before the next pass could ask. Between lane parts the banks are free for
two cycles at a time, so a pass took one such window, and slot 7 of the
neighbour map has none. That is at most eight passes a round for eight needed,
with the write buffer competing for the same cycles.

Fix
---

Letting the next pass ask while the words of the previous one were in flight
cut the drops (99 to 32 in ``latency``) but raised the latency figure from 22
to 28, because the correlator then took free cycles from the write buffer, which
filled and stalled the pipeline. With the buffer first again, the drops came
back (0x6F). We then changed the pass itself: it reads one word, the self word
at lag r or a cross word holding two neighbouring cross lags, and the rotation
runs over 3L steps (``spec.rst``, Correlator). The scheduler looks past a
request that it is serving to the next one, so reads follow in consecutive free
cycles, with the buffer ahead of the correlator. The model and the cases were
changed with it.

.. list-table::
   :header-rows: 1

   * - version
     - drops in ``latency``
     - worst queue
     - latency figure
   * - two words a pass, one in flight
     - 99
     - 8 (full)
     - 22
   * - two words a pass, three in flight, correlator first
     - 32
     - 8 (full)
     - 28
   * - one word a pass, back to back, queue of 8, 4 in flight
     - 10
     - 8 (full)
     - 22
   * - one word a pass, queue of 16, 8 in flight
     - 0
     - 11
     - 22

In ``stalls_b`` the last version peaked at 12 entries of 16 with no drop, and
``stalls_a`` passed with stall seeds 1 to 8. All twelve runs then passed at
LANES 4 and 3 (commit 6f75353).

Not checked
-----------

The queue depth rests on these runs, not on a bound. A pass that finds the queue
full is still dropped and counted, and the model does not model drops.
