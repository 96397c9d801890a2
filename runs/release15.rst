Release 1.5 runs
================

These runs lay out the RTL of 6aa5338, which mends the receive pairing
(two ready items per branch, the pass fields of the corrected item, two
items ready at one edge), transmit acceptance inside the arrival rule and
the two reset hazards. The outline, floorplan, pins, clock tree settings,
flow and ECO stage are those of release 1.4. Figures are sign-off's at the
slow corner in functional mode unless a line says otherwise.

Probe of the receive change: run R15a
-------------------------------------

Run R15a took 4e7b725 (the receive change alone, before the transmit and
reset changes) through global routing with ``make grt NUM_CORES=4``. The
tree stage's repair ended at -0.409 ns and global routing's at -0.629 ns
on the flow's estimate (run R12 of release 1.4: 0.00 ns). The worst
endpoints were the enable of the clock gate of ``u_sched.hist_wait``, fed
from ``u_tx_in.queue_filled`` through the work queue's head and the
scheduler's port decision, and the receive side's entries
(``u_rx.hold_data``, about 280 endpoints near -0.35 ns on our estimate),
where the choice between a waiting and an arriving estimate now waits for
the pairing. 6aa5338 forms both differences and picks after the pairing,
and clears the host wait counts one edge after the grant, so that the
grant no longer reaches their clock-gate enables.

Release run: run R15
--------------------

Run R15 was ``make signoff NUM_CORES=8 SIGNOFF_JOBS=8`` from a clean clone
of 6aa5338, with its checkout moved to 6178451 (tests and documents only)
before the sign-off step. Synthesis gave 150,434 cells with 10,739 flops
(release 1.4: 144,670 and 10,369), and the floorplan 62.0% utilization
(release 1.4: 60.7%). The tree stage's repair ended at -0.199 ns, global
routing had no overflow but ended its repair at -0.851 ns on the flow's
estimate, and detailed routing ended with 0 violations.

============================== =========== =========== ===========
Figure, sign-off at slow       R15 base    R15 ECO 1   R15 ECO 2
============================== =========== =========== ===========
setup, func                    -0.921 ns   -0.827 ns   -0.770 ns
endpoints missing setup        351         250
setup TNS                      -48.41 ns   -35.98 ns
hold, func (fast)              +0.026 ns   +0.045 ns   +0.046 ns
slew pins over                 4 checks    0           0
kept                                       yes         set aside
============================== =========== =========== ===========

The second ECO round made a class of figures worse and was set aside by
the stage, so the first stands. The ECO sizes and swaps cells only, which
recovers about 0.1 ns.

The worst paths of the ECO's layout:

.. code-block:: text

   -0.8267  u_tx_in.queue_filled$_DFF_PN0_/Q  to  u_hist.pipe_access[1]$_DFF_PN0_/D
   -0.8224  u_tx_in.queue_filled$_DFF_PN0_/Q  to  u_sched.current_hist_access[1]$_DFF_PN0_/D
   -0.6126  ready_seq[0]$_DFF_P_/Q            to  rxc_i[12]$_DFF_PN0_/D
   -0.5719  u_tx_in.queue_filled$_DFF_PN0_/Q  to  hist_host_grant$_DFF_PN0_/D
   -0.4797  ready_valid[7]$_DFF_PN0_/Q        to  rxc_i[1]$_DFF_PN0_/D

The first three families share one cause. The work queue's head comes
from the queue or, when it is empty, straight from the release registers
(``queue_head``). Its branch and index go through the basis generator's
and the history buffer's queries for an older cross word
(``older_word_waiting``, two 4-bit compares and an OR of six terms, two of
which 6aa5338 adds for the held requests and the rescue register), then
through the sequencer's pop decision to the history ports, the host and
correlator grants and the stall copies. On the base layout that path spent
2.1 ns in the query and 2.1 ns in a string of 16 ``rebuffer`` cells that
the repair at global routing put in front of ``u_hist.pipe_access[1]``
(``sg13g2_buf_1``, 4 to 11 fF each). Removing the strings of four or more
such cells (11 strings, 112 cells) in a timing session of the base layout
leaves ``hist_host_grant`` at -0.70 ns, ``corr_hist_grant`` at -0.56 ns and
the stall copies at -0.44 ns with sign-off's parasitics, so the strings
alone do not explain the miss. The receive output path runs from the ready
pulse through the pairing of the older or newer item, the entries' step and
the output arbitration to ``rxc_*``.

The miss needs RTL work on the query and on the receive output path. We
would keep the query's terms per branch in registers a cycle ahead of the
head, and register the receive side's pairing decision behind its port
stage. Neither was done in this release, and neither has been tried.

Sign-off and own checks of run R15
----------------------------------

``make signoff`` ended with sign-off failing ``slack``, ``rebuilt`` and
``record`` and passing 27 checks, ``crossings`` among them with one
synchronizer per reset. ``rebuilt`` and ``record`` compared against release
1.4's views and record, which the checkout still held. The own checks
passed but ``check-views``, which compared the flat layout against release
1.4's models. With run R15's views committed (be46b4d), ``make
check-views`` in the same build passed (models within 33 ps at slow and
26 ps at fast without derates).

================================ =============================== ======================
Figure                           Run R15                         Release 1.4 (run R12)
================================ =============================== ======================
logic cells, synthesized         73,091, 150,514                 70,420, 144,670
registers                        10,739                          10,369
standard-cell area               1,658,654 um2                   1,564,900 um2
hold, slow / fast                +0.097 / +0.045 ns              +0.029 / +0.051 ns
stall group setup, slow / fast   +0.090 / +5.124 ns              +0.100 / +5.160 ns
clock slew                       43.9 ps                         44.3 ps
core_clk registers, midway slow  2.23 to 2.91 ns, mean 2.448 ns  1.80 to 2.30, 2.072 ns
power at typical                 70.2 mW (clock 46.4 mW)         65.6 mW (42.1 mW)
IR drop, worse rail              0.093%                          0.093%
EM                               0 of 966,609 over               0 of 926,097 over
scan chains                      1,515 to 1,516 and 129 flops    1,462 to 1,463 and 130
================================ =============================== ======================

The core_clk tree of run R15 starts the register tree behind nine
``delaybuf`` cells (0.9 ns at slow), and the registers sit later and
spread wider than the clocking plan's 2.5 ns and 0.3 ns. Why the tree
builder added them, and whether release 1.4's tree had them, was not
traced.

Setup closure: runs R16 to R19
------------------------------

Reading run R15's paths in a timing session of its sign-off layout (its
SPEF and constraints) found three causes. The transmit paths spent about
2.1 ns in the older-word query in front of the sequencer's step. The
receive paths into ``u_rx.hold_data`` (143 endpoints below zero, worst
-0.29 ns) started at ``u_rx.est_take_seq``, whose label match picked the
entry in front of the estimate's subtractor, and lost 0.95 ns in a string
of rebuffer cells and 0.38 ns between a launch on the register tree and a
capture on a gated branch that leaves the tree at its root, where the 5%
derates of the two branches do not cancel. The paths into ``rxc_*`` ran
through the pairing, the entries' step and the output arbitration. The
changes below are behaviour-neutral (``make rtl-equiv``, see
``doc/verification.rst``, Timing restructure) or in the flow.

Run R16 (712d152) took the two-candidate query, the sequencer step built
for both answers and a receive output word as an AND-OR over one-hot wins.
It was stopped in global routing. In a timing session of its tree database
no transmit endpoint was below zero, but the receive output was slower than
6aa5338's select: -1.06 ns at ``rxc_q[5]`` at placement with ideal clocks
and -0.85 ns after the tree's repair, against run R15's -0.77 and -0.20 ns.
The output word went back to 6aa5338's select.

Run R17 (14adf1e) added two flow steps: strings of four or more rebuffer
cells go after the setup repair at global routing (8 strings, 73 cells),
and the ``rxc_*`` registers' clock comes 0.5 ns after the skew trim's
target (103 tree buffers, 36 registers). Its tree stage ended its repair
at +0.001 ns. Sign-off of its base layout read -0.481 ns of setup at slow,
268 endpoints below zero in ``u_rx.hold_data`` from ``u_rx.est_take_seq``
and ``rxc_i[5]`` at -0.152 ns, and failed ``clocks``: ``rxc_i[0]``'s clock
came 0.582 ns after the port registers' mean arrival at slow (2.705 against
2.123 ns), over the 0.5 ns that sign-off allows registers on port paths. It
was stopped in its ECO stage.

Run R18 (ab1b301, ``make signoff NUM_CORES=4 SIGNOFF_JOBS=4``) adds the
estimate side's subtraction of both entries, with the match picking after
the subtractors, and keeps the late clock of 0.5 ns. Its global routing
ended on the flow's estimate at -0.21 ns (run R15: -0.96 ns) with no
rebuffer strings to remove. The ECO stage's sign-off runs read:

============================== =========== =========== ===========
Figure, sign-off at slow       R18 base    R18 ECO 1   R18 ECO 2
============================== =========== =========== ===========
setup, func                    -0.452 ns   -0.214 ns   -0.135 ns
endpoints missing setup        70          32          24
setup TNS                      -8.06 ns    -2.46 ns    -1.32 ns
hold, func                     -0.016 ns   +0.025 ns   +0.048 ns
slew / capacitance pins over   23 / 3      0 / 0       0 / 0
port skew, core_clk            0.622 ns    0.623 ns    0.621 ns
kept                                                   yes
============================== =========== =========== ===========

The base layout's worst paths were the clock-gate enables of the transmit
side's item fields from ``sample_branch`` (-0.45 ns) and the front entry
``queue_front`` from ``latched_seq`` (-0.30 ns); only 8 endpoints of
``u_rx.hold_data`` were left below zero. After the ECO every endpoint that
misses is an ``rxc_*`` register, from ``ready_valid`` or ``ready_seq``
through the receive pairing, the entries' step and the output
arbitration. ``clocks`` fails on every layout of the run: ``rxc_i[9]``'s
clock lies 2.894 ns after the pin against a mean of 2.273 ns over the port
registers, 0.621 ns, over the 0.5 ns that sign-off allows.

``make signoff`` of run R18 took 17,551 s at four threads and ended with
sign-off passing 26 checks and failing ``clocks`` (the port skew above),
``rebuilt`` and ``record``; ``slack`` stayed open on its listed row with
-0.135 ns at 24 endpoints. ``rebuilt`` and ``record`` compared against run
R15's views and record, which the checkout still held (its power, 74.6 mW
at typical, and wire length, 4.97 m, are over run R15's recorded 70.2 mW
and 4.74 m by more than the record allows). Of the own checks,
``check-place``, ``check-floorplan`` (utilization 62.1%, listed), scan
shift (eight chains of 1,515 to 1,516 flops and one of 129), the gate-level
runs, the stall group (setup +0.213 ns at slow and +5.203 ns at fast, hold
+0.401 and +0.121 ns, 821 endpoints) and the EM check (0 of 968,966 over)
passed, and ``check-views`` failed against run R15's models. Its views
were not committed, since the layout fails ``clocks``.

Run R19 (ac2f21d, ``NUM_CORES=8 SIGNOFF_JOBS=8``) is run R18's RTL with the
late clock at 0.3 ns. Its ECO stage ran both rounds, and the stage's own
sign-off runs read:

============================== =========== =========== ===========
Figure, sign-off at slow       R19 base    R19 ECO 1   R19 ECO 2
============================== =========== =========== ===========
setup, func                    -0.407 ns   -0.272 ns   -0.239 ns
setup TNS                      -8.53 ns    -1.98 ns    -1.77 ns
hold, func                     -0.027 ns   +0.056 ns   +0.056 ns
slew / capacitance pins over   13 / 2      0 / 0       0 / 0
port skew, core_clk            0.409 ns    0.410 ns    0.410 ns
kept                                                   yes
============================== =========== =========== ===========

The port skew now lies inside sign-off's 0.5 ns, but the ``rxc_*`` paths
keep 0.1 ns more of their miss than in run R18. The run was stopped while
it wrote its hand-off views, before ``make signoff`` reached sign-off, so
it has no sign-off verdict.

Run R20 (aa49785, ``make signoff NUM_CORES=8 SIGNOFF_JOBS=8``) is the RTL
whose receive output word is picked from five words (doc/verification.rst,
Timing restructure), with the flow of ac2f21d. Its ECO stage ran with the
weak-driver buffers of 419ae4d (the stages before it are those of
ac2f21d). After the tree, a timing session on placement parasitics read
-0.44 ns at one ``rxc_q`` endpoint (run R19: -0.45 ns at 32), TNS -16.9 ns
against run R19's -29.7 ns. Global routing removed 4 strings of rebuffer
cells (47 cells) and ended on the flow's estimate at -1.01 ns. The last
gate of the output word, an ``sg13g2_nand4_1``, drove 65 to 88 fF of wire
to the west edge's ``rxc_*`` registers at up to 1.6 ns of slew in every
one of these layouts, 1.0 to 1.3 ns of the path.

============================== =========== =========== ===========
Figure, sign-off at slow       R20 base    R20 ECO 1   R20 ECO 2
============================== =========== =========== ===========
setup, func                    -0.594 ns   -0.281 ns   -0.277 ns
endpoints missing setup        273         100         103
setup TNS                      -32.42 ns   -8.68 ns    -9.14 ns
hold, func                     -0.009 ns   +0.000 ns   +0.050 ns
slew / capacitance pins over   5 / 3       0 / 1       0 / 1
port skew, core_clk            0.500 ns    0.498 ns    0.498 ns
kept                                       yes         no (TNS)
============================== =========== =========== ===========

The first round added 48 weak-driver buffers and changed 135 cells. After
it the misses were ``u_rx.hold_data`` from ``u_rx.hold_kind`` (94
endpoints, -0.281 ns), two ``rxc_i`` endpoints whose output-word gate had
not missed on the base layout (-0.258 ns) and the receive counters
``item_end_count*`` (-0.171 ns). ``u_rx.hold_data`` is clocked behind a
clock gate whose branch leaves the tree at its root and reached the
registers at 2.012 ns, while ``u_rx.hold_kind`` on the register tree was
clocked at 2.438 ns. The second round made TNS worse and was set aside.

The later ECO rounds (``flow/eco_more.sh``) came after the first two
rounds had run; they ran as ``make signoff NUM_CORES=8 SIGNOFF_JOBS=8`` at
09325e4 on a copy of run R20's build, whose stamps kept every stage and
the first two rounds (synthesis ran again, since its file list names the
checkout's folder, and gave the same netlist). A first try of round 3,
judged by ``eco_compare.py`` alone, was set aside on the clock skew figure;
with ``scripts/eco_compare_skew.py`` it ran again from the same result and
gave the same figures:

============================== =========== =========== ===========
Figure, sign-off at slow       R20 ECO 1   R20 ECO 3   R20 ECO 4
============================== =========== =========== ===========
setup, func                    -0.281 ns   -0.139 ns   -0.152 ns
endpoints missing setup        100         7           9
setup TNS                      -8.68 ns    -0.34 ns    -0.37 ns
hold, func, fast               +0.000 ns   +0.005 ns
capacitance pins over          1           1           1
port skew, core_clk            0.498 ns    0.488 ns
clock skew (all registers)     0.772 ns    0.840 ns
kept                                       yes         no (setup)
============================== =========== =========== ===========

Round 3 put 131 ``sg13g2_buf_16`` ahead of 45 clock gates, changed 195
cells and routed 2,593 nets again. What misses after it: the receive
counter ``item_end_count1`` from ``ready_closed_valid`` (-0.139 ns), a
transmit clock-gate enable from ``close_request`` (-0.061 ns),
``u_rx.hold_data`` from ``rx_take_bits`` and ``ready_seq`` (-0.058 ns)
and ``rxc_q[11]`` from ``hold_kind`` (-0.052 ns). The one capacitance pin,
``place27504/X`` (an ``sg13g2_buf_1`` of placement repair, 300.6 fF against
300 fF with an antenna diode on its wire), is under its limit in the ECO's
own view and was not taken by its drive buffers. Round 4 made setup worse
and was set aside.

``make signoff`` then wrote the views and ran sign-off and the own checks
on the round-3 layout: sign-off passed 26 checks and failed
``electrical`` (the capacitance pin above), ``rebuilt`` and ``record``
(against run R15's views and record, which the checkout held), with
``slack`` open. Hold +0.053 ns at slow and +0.005 ns at fast; port skew
0.488 ns; IR drop 0.095%; power 70.2 mW at typical (clock network
46.5 mW); 72,851 logic cells and 1,636,382 um2 of standard cells. The
views were committed at 3b6ff68 with the pending rows for the slack and
capacitance misses, and ``signoff run signoff/pimc.toml --record`` on the
same build, with the checkout at 3b6ff68, ended SIGNOFF OPEN: 27 checks
passed, ``rebuilt`` among them, ``slack`` and ``electrical`` stayed open on
their listed rows, and the record went to ``runs/signoff.csv``
(``runs/signoff_release15.txt``). The own checks of ``make signoff`` all
passed; ``check-views`` ran after the checkout had moved to 3b6ff68, so it
judged the committed views: models within 41 ps of the flat timing at slow
and 32 ps at fast without derates. Scan shift passed on eight chains of
1,515 to 1,516 flops and one of 129, the stall group met setup by
+1.158 ns at slow and hold by +0.156 ns at fast (824 endpoints), and no
segment or via of 955,121 is over its EM limit.


Closure of run R20's layout: run R21
------------------------------------

Run R21 is run R20's layout after two more ECO rounds (``flow/eco_skew.sh``,
``make eco-skew``, ``runs/eco.rst``). It ran as ``make signoff
NUM_CORES=8 SIGNOFF_JOBS=8`` at 638f443 on a copy of run R20's build
after round 3, in the checkout folder of run R20's second part, so that
the stamps kept every stage and the rounds before (synthesis was not run
again). A first try of round 5, a manual ``eco-round`` with the script as
it stood before its launch advance step was written, gave the same figures
as round 5 below; in round 5 that step found nothing to do.

============================== =========== =========== ===========
Figure, sign-off at slow       R20 ECO 3   R21 ECO 5   R21 ECO 6
============================== =========== =========== ===========
setup, func                    -0.139 ns   -0.067 ns   +0.002 ns
endpoints missing setup        7           5           0
setup TNS                      -0.34 ns    -0.19 ns    0
hold, func, fast               +0.005 ns   +0.048 ns   +0.050 ns
capacitance pins over          1           0           0
port skew, core_clk            0.488 ns    0.488 ns    0.488 ns
clock skew (all registers)     0.840 ns    0.839 ns    0.839 ns
kept                                       yes         yes
============================== =========== =========== ===========

Round 5 put 10 ``sg13g2_buf_2`` at the clock pins of 8 captures: two on
``item_end_count1[3]`` (its launches had 5.6 ns to spare) and on the clock
input of the transmit clock gate whose enable missed, one on
``item_end_count1[2]``, ``est_expired_count[3]`` and four
``u_rx.hold_data`` registers. It resized ``place27504`` and ``place27708``
from ``sg13g2_buf_1`` to ``sg13g2_buf_2`` (300.6 and 296.3 fF against
300 fF), and with the weak-driver buffers and sizing of ``flow/eco.tcl``
changed 41 cells and routed 560 nets again. What missed after it were five
``rxc_q`` registers from ``ready_seq[4]`` and ``u_rx.hold_kind[9]``
(-0.067 ns), whose clocks stood within 0.05 ns of the latest port
register's, so their captures were not delayed. Round 6 clocked both
launchers one clock buffer earlier (0.107 and 0.104 ns at slow, with
1.254 and 0.483 ns of setup left into them), added one capture delay and
one weak-driver buffer, changed 3 cells and routed 38 nets again. The
worst path after it is ``u_corr.flight_head[3]`` to
``u_corr.update_word[42]`` (+0.002 ns), whose capture was not delayed
because its hold (0.138 ns) was under the step of 0.15 ns and the margin.

``make signoff`` then wrote the views and ran sign-off and the own checks.
Sign-off passed 27 checks and failed ``slack`` and ``electrical`` only on
the listed rows that nothing failed under any more, and ``rebuilt`` against
run R20's views, which the checkout held. The views were committed at
9128d05 with ``signoff/pending`` emptied, and ``signoff run
signoff/pimc.toml --record --out build/signoff/record`` on the same build,
from the main checkout at 9128d05, ended SIGNOFF PASS: 30 checks passed,
``lock`` and ``rebuilt`` among them, with nothing pending
(``runs/signoff.csv``, ``runs/signoff_release15.txt``). Setup +0.002 ns at
slow, +1.520 ns at typical and +1.924 ns at fast; hold +0.053 ns at slow
and +0.050 ns at fast; worst capacitance 286.1 fF against 300 fF; port
skew 0.488 ns; IR drop 0.095%; power 70.2 mW at typical (clock network
46.5 mW); 72,851 logic cells and 1,637,062 um2 of standard cells
(utilization 72.6% of the core). The own checks of ``make signoff``
passed; ``check-views`` ran after the checkout had moved to 9128d05, so it
judged the committed views: models within 42 ps of the flat timing at
slow and 32 ps at fast without derates, every figure within 5 ps of its
median. Scan shift passed on eight chains of 1,515 to 1,516 flops and one
of 129, the stall group met setup by +1.158 ns at slow and hold by
+0.156 ns at fast (824 endpoints), and no segment or via of 955,402 is
over its EM limit. ``make clock-figures`` on the layout gave core_clk
registers from 1.888 to 2.727 ns at slow (midway, mean 2.171 ns), as on
run R20. ``signoff run signoff/pimc.toml --release --out build/signoff/release``
on the same build, from the main checkout at 9128d05 with the record run's
``runs/signoff.csv`` (committed unchanged at f9bcee9), ended SIGNOFF PASS
with 31 checks passed, ``record`` (19 of 19 figures against that record)
among them (``runs/signoff_release15_release.txt``).
