Release 1.4 runs
================

These runs take the correlator's flight list from 16 to 32 entries
(design review R4-4) and give it a one-hot head. The outline, floorplan,
pins, clock tree settings (cluster size, buffer distance, skew trim
target), flow and ECO stage are those of run R5 (``runs/release13.rst``),
but for one repair step that 214f3bd adds to the tree stage (runs R12 and
R13, below). Figures are sign-off's at the slow corner in functional mode
unless a line says otherwise.

Flight list of 32: run R7
-------------------------

Run R7 was ``make signoff NUM_CORES=8 SIGNOFF_JOBS=6`` from a clean clone
of c1f3f2d, the list of 32 with a binary head. Synthesis gave 146,630
cells with 10,341 flops (run R5: 140,590 and 9,408), and the floorplan
61.0% utilization. Global routing had no overflow, but its estimate was
setup -0.21 ns (run R5: -0.11 ns). The base layout missed setup by
0.422 ns at 29 endpoints (TNS -3.97 ns), nearly all in the correlator's
update stage:

.. code-block:: text

   -0.4223  u_corr.flight_head[2]$_DFFE_PN0P_/Q  to  u_corr.update_word[22]$_DFFE_PN0P_/D
   -0.3277  u_corr.update_step[3]$_DFFE_PN0P_/Q  to  u_corr.modify_delta_q[26]$_DFF_PN0_/D
   -0.1397  u_rx.rx_take_bits[3]$_DFF_PN0_/Q     to  u_rx.hold_data[451]$_DFFE_PN0P_/D
   -0.1358  u_tx_in.queue_filled$_DFF_PN0_/Q     to  u_tx_in.front_head[11]$_DFF_P_/D
   -0.0476  u_sched.stall_corr_copy$_DFF_PN0_/Q  to  _271071__region_7/GATE (stall group)

The head pointer's bit 2 selected among the 32 words of the list, whose
registers are spread over the correlator's region, and placement had
buffered that net as a chain of eight ``sg13g2_buf_1`` cells that took
5.4 ns of the cycle. The second path ran from the update step through the
compare that picks the word's half to the 24 basis bits and the two
14-bit adds of the delta, and reached the half select only at 6.0 ns. The
ECO's own estimate recovered to +0.051 ns with 110 cells, but such a
margin rests on the ECO's timing of new nets on global routes, and the
cause lay in the RTL. The run was stopped in the ECO's routing.

a974855 makes the head pointer one-hot, so that each of its bits selects
the 57 bits of one entry through an AND-OR, and keeps the half select in
a register (``update_high``, equal to ``update_cross ^ update_tap`` in
every cycle). The bench's twelve runs at LANES 3 and 4 and the mutants
gave the same results as on c1f3f2d.

One-hot head: run R8
--------------------

Run R8 was ``make signoff NUM_CORES=6 SIGNOFF_JOBS=6`` from a clean clone
of a974855. Synthesis gave 144,590 cells with 10,369 flops, 2,040 fewer
cells than c1f3f2d, since the head's decode and its buffer tree are gone,
and the floorplan 60.7% utilization. The tree's skew trim added 569
buffers (run R7: 675). Global routing had no overflow and met setup on
its estimate (run R7: -0.21 ns), and detailed routing ended with 0
violations in 27 minutes.

================================= ================= =================
Figure, sign-off at slow          R7 base           R8 base
================================= ================= =================
setup, func                       -0.422 ns         -0.082 ns
endpoints missing setup           29                16
hold                              +0.006 ns (fast)  -0.005 ns
slew pins over                    3                 5
fanout pins over                  1                 1
clock pins over 150 ps, typical   0                 5 (208.6 ps)
================================= ================= =================

The update stage no longer appears among the misses. The worst path now
runs from ``u_rx.est_take_bits[1]`` to ``u_rx.hold_data[24]``, as it did
on run R5's base layout, and the hold misses are three SRAM data inputs of
``u_corr.acc_bank_i`` by 5 ps.

The ECO's first round repaired setup, hold, slew and the clock pins
(setup +0.014 ns and hold +0.015 ns in sign-off, clock pin slew 83.9 ps),
but its comparison with the base layout found the clock skew class worse,
0.490 to 0.639 ns, and ``clkbuf_4_10_0_core_clk_regs`` drove 9 loads, so
the stage set the round aside:

.. code-block:: text

   eco: clock_leaf_534202, a copy of clkbuf_6_42__f_core_clk_regs, takes 3 of its loads from 828 um away
   clock skew                                             0.4897       0.6394      0.005  WORSE
   eco compare: FAIL, 1 of 106 classes worse: clock skew

The ECO had made ten copies of four leaf buffers whose loads lay 321 to
828 um apart, each copy beside its group of loads and fed from the
driver's input. The long wire then sat on the copies' feed, and
``u_coef.pipe_address[4]`` and ``[5]`` went from 2.16 to 2.50 ns, the
latest arrivals of the layout. Five of the copies hung on one feed, which
made its 9 loads. 201fd17 places one copy per leaf net beside its driver,
where it drives every far load of that net on a wire of its own, and
splits clock nets over a fanout of 8 after the copies.

The ECO stage was run again in run R8's build with the flow of 201fd17
(run R9). It made four copies, one per leaf net, and its layout passed
``slack`` and ``electrical`` with setup +0.043 ns and hold +0.050 ns, but
the far loads now hung on one long wire from the copy, and a clock pin got
worse than on the base layout:

.. code-block:: text

   fail slew/func/typ_1p20V_25C: 251.9 ps (at most 150), u_coef.coef_bank0.host_landed$_DFF_PN0_/CLK; 5 of 10369 pins over
   eco compare: FAIL, 2 of 106 classes worse: clock slew func typ_1p20V_25C, clock slew shift typ_1p20V_25C

7725305 keeps the copy beside the driver, fed from the driver's input, and
gives each far group a buffer of its own beside its loads, fed by the
copy. In run R8's build again (run R11) the layout met every bar of the
four checks, but the far registers came later still, and the comparison
set this round aside too:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 140 s
   PASS  slack        39 of 39 items passed, 141 s
   PASS  clocks       16 of 16 items passed, 277 s
   figures: period_ns=8.138 setup_slack_ns=0.004319 hold_slack_ns=0.023466
   clock skew                                             0.4897       0.7159      0.005  WORSE
   eco compare: FAIL, 1 of 106 classes worse: clock skew

``u_coef.pipe_address[4]`` and ``[5]`` arrive at 2.57 and 2.58 ns at slow
(2.16 ns on the base layout, 2.50 ns in the first round), the latest
arrivals of the layout. The long wire from the copy and the added stage
cost more than the 0.19 ns between these registers and the latest one.

Where this leaves the layout
----------------------------

No ECO round of run R8's base layout has been kept, so ``make signoff``
on main stops at the ECO stage and no full sign-off run exists for the
RTL of a974855. The three rounds show the cause. The base layout's clock
tree has four leaf nets whose loads lie 321 to 828 um from their driver
(``clkbuf_6_40__f``, ``clkbuf_6_42__f``, ``clkbuf_6_15__f`` and one
skew-trim buffer), and every way of meeting the 150 ps clock pin slew on
those wires after routing either slows their registers beyond the tree's
spread or leaves the slew over. The fix belongs to the tree stage, which
should not let a leaf net span such distances, and it needs a full run
from the clock tree. The comparison's rule that clock skew must not grow
was kept as it is.

Runs R7, R8, R9 and R11 were not run to the end of ``make signoff``.
``make formal``, ``make queue-streams``, ``make test`` and the bench at
LANES 3 and 4 were run on a974855 (``doc/verification.rst``).

================================= ============ ============ ============ ============
Sign-off at slow                  R8 base      R8 ECO       R9 ECO       R11 ECO
================================= ============ ============ ============ ============
setup, func                       -0.082 ns    +0.014 ns    +0.043 ns    +0.004 ns
hold                              -0.005 ns    +0.015 ns    +0.050 ns    +0.023 ns
slew, fanout pins over            5, 1         0, 1         0, 0         0, 0
clock pins over 150 ps, typical   5 (208.6)    0 (83.9)     5 (251.9)    0
clock skew                        0.490 ns     0.639 ns     0.490 ns     0.716 ns
kept by the comparison            \-           no           no           no
================================= ============ ============ ============ ============

Far clock sinks: runs R12 and R13
---------------------------------

The long leaf nets of run R8 came from the tree builder itself. In R8's
``4_1_cts.odb`` the level-6 net of ``clkbuf_6_42__f_core_clk_regs`` drove
three leaf buffers and three registers, ``coef_req_write`` 667 um and
``u_coef.coef_bank0.host_landed`` 826 um from the driver, and the skew
trim chain of ``u_coef.pipe_address`` stood at the first of its four
registers, which lie 540 um apart. 23 register and clock-gate clock pins
lay more than 300 um from the driver of their clock net, and the host_clk
root drove 16 loads.

214f3bd adds a step to the tree stage (``flow/cts.tcl``, Far clock sinks
and wide clock nets) ahead of the skew trim. A register or clock gate more
than 250 um from its clock driver gets an ``sg13g2_buf_8`` at the centroid
of the far loads within 100 um of it, fed by the same net, and a clock net
with more than 8 loads is split into groups of at most 8 along its longer
side, each behind an ``sg13g2_buf_16``. The skew trim's chains now sit at
the centroid of their registers. The skew trim and the host_clk balance
then run as before and count the new stages.

Run R12 took run R8's placement (a974855, the flow of 7725305) through the
tree stage with that step and then ran ``make signoff NUM_CORES=6
SIGNOFF_JOBS=6`` in the same build folder. Run R13 was ``make signoff
NUM_CORES=6 SIGNOFF_JOBS=6`` from a clean clone of 214f3bd with an empty
build folder, started at the same time. The tree stages of both printed:

.. code-block:: text

   Far clock sinks: 30 registers and clock gates over 250 um from their clock driver, 24 buffers
   Clock net clknet_0_host_clk_regs: 16 loads split into 2 groups
   Wide clock nets: 2 buffers
   Skew trim: 562 tree buffers added, core_clk registers now 2.423 to 2.822 ns
   SRAM clock branch: 6 leaves, tap delaybuf_96_core_clk, registers at 2.531 ns, SRAM clock pins at 1.778 ns (slow), advance 0.753 ns
   host_clk balance, pass 2: core_clk registers at 2.482 ns, host_clk at 2.463 ns, 15 stages, 0 more

After the tree no register or gate lies more than 250 um from its clock
driver (the farthest, a ``u_fir`` lane register, at 248 um, read from
``4_1_cts.odb``); in R8 the registers spread 2.414 to 2.836 ns at this
point. Global routing ended without overflow (Metal2 at
64% of its capacity), with the flow's estimate at setup 0.00 ns and hold
+0.04 ns. Detailed routing ended with no violation.

R13's base and final ``6_final.def`` and its three committed views are
byte for byte R12's, so R12's layout is the layout of a clean checkout.

=================================== ============ ============ ============
Sign-off at slow                    R8 base      R12 base     R12 ECO
=================================== ============ ============ ============
setup, func                         -0.082 ns    -0.033 ns    +0.039 ns
hold                                -0.005 ns    -0.044 ns    +0.029 ns
slew, capacitance, fanout over      5, 0, 1      4, 1, 0      0, 0, 0
worst register clock pin, typical   208.6 ps     44.3 ps      44.3 ps
clock skew (comparison's figure)    0.490 ns     0.503 ns     0.507 ns
=================================== ============ ============ ============

The ECO made no leaf copy and no fanout split. It put drive buffers on
the six history-bank input nets over or within 5% of their slew limit and
on ``u_coef.pipe_address[4]``, whose 324.6 fF lay over the flop's 300 fF,
changed 40 cells and routed 409 nets again. Its own estimate read setup
+0.054 ns and hold +0.051 ns, and the comparison passed:

.. code-block:: text

   clock skew                                             0.5027       0.5071      0.005  ok
   eco compare: PASS, none of 106 classes worse

Sign-off of run R12
-------------------

``signoff run --only parasitics`` and ``make views`` on run R12's layout
gave the views, which were copied to ``views/``, and ``signoff run
signoff/pimc.toml --record -j 6`` in the project's home, with ``build/``
linked to run R12's build folder, wrote ``runs/signoff.csv`` (acb66d9):

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      3 of 3 items passed, 0 s
   PASS  slack        39 of 39 items passed, 269 s
   PASS  clocks       16 of 16 items passed, 486 s
   PASS  power        4 of 4 items passed, 721 s
   PASS  gatesim      24 of 24 items passed, 1154 s
   PASS  lvs          11 of 11 items passed, 1195 s
   PASS  drc          3 of 3 items passed, 1264 s
   PASS  ir           2 of 2 items passed, 1312 s
   PASS  mutants      2 of 2 items passed, 1348 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   figures: ... synth_cells=1.4467e+05 cell_area_um2=1.5649e+06 power_mw=65.61 period_ns=8.138
     setup_slack_ns=0.03943 hold_slack_ns=0.029444 timed_endpoints=56036 ...
   SIGNOFF PASS pimc: 30 passed; not applicable: frozen, levels, faults, record

The run took 1,412 s. Setup in functional mode is +0.039 ns at slow
(``form_request[1]`` to ``u_tx_in.cross_parity[5]``), +1.762 ns at typical
and +2.046 ns at fast, and in shift mode +2.786, +4.968 and +6.182 ns.
Hold is +0.029 ns at slow (``u_corr.acc_bank_q.write_data[16]`` to its
SRAM input), +0.055 ns at typical and +0.051 ns at fast. No pin is over its
slew, capacitance or fanout limit (worst SRAM output load 40.7 fF of 64 at
typical), the worst register clock pin is at 44.3 ps at typical, and the
port registers lie within 0.114 ns (``core_clk``) and 0.069 ns
(``host_clk``) of their clock's mean at slow. IR drop is 0.087% on VDD and
0.093% on VSS. ``size`` counts 70,420 logic cells (buffers and ties aside,
at most 85,500), and the gate-level runs pass on the synthesized and the
final netlist (24 of 24).

``make check-views`` on the same layout and views passed: every figure of
the plain models lies within 30 ps of flat timing at slow and 22 ps at
fast, and within 2 ps of its median.

Against release 1.2
-------------------

================================ ============== ============== ==============
Figure                           release 1.2    run R5         release 1.4
================================ ============== ============== ==============
flops (scan chains)              8,435          9,408          10,369
synthesized cells (sign-off)     135,898        140,590        144,670
logic cells (sign-off ``size``)  66,022         68,365         70,420
standard-cell area               1,387,963 um2  1,496,163 um2  1,564,900 um2
utilization at the floorplan     56.0%          58.5%          60.7%
mean core_clk insertion, slow    2.231 ns       2.225 ns       2.072 ns
power, typical                   62.9 mW        71.0 mW        65.6 mW
clock power, typical             39.9 mW        47.7 mW        42.1 mW
================================ ============== ============== ==============

Every figure but the insertion and the power follows the flops. The
flight list of 32 and its one-hot head add 961 flops to run R5's RTL, and
release 1.3's list and head 504 to release 1.2's. The utilization stays the
listed miss of ``flow/pending``.

The mean ``core_clk`` insertion (midway between early and late arrival,
the port budgets' reference, ``make clock-figures``) fell by 0.159 ns
(7.1%) against release 1.2. Two steps make it, each measured on sign-off's
slow extraction with ``scripts/clock_groups.tcl``:

=========================================== ============ ============
Figure, slow                                run R8 base  run R12
=========================================== ============ ============
registers, tree stage (flow's estimate)     2.532 ns     2.531 ns
registers, midway mean, sign-off            2.119 ns     2.072 ns
registers, midway, sign-off                 1.858-2.347  1.795-2.302
SRAM clock pins, midway mean, sign-off      1.644 ns     1.605 ns
host_clk registers, midway mean, sign-off   2.246 ns     2.263 ns
=========================================== ============ ============

From run R5 to run R8 (the RTL of a974855, its placement and tree, no far
sink step) the mean fell from 2.225 to 2.119 ns; that step was not traced
further, since run R5's build is not on this machine. From run R8 to run
R12 the tree stage's own estimate is unchanged, and the extracted mean fell
by another 0.047 ns. OpenSTA's slow arrivals at the inputs of the 4,237
tree buffers and gate outputs that both layouts share (``clkbuf*`` and
clock gates, sign-off's slow SPEF of each layout) place that step at the
root, not at the far sinks:

=========================================== ============ ============
Arrival at slow, extracted                  run R8 base  run R12
=========================================== ============ ============
``clkbuf_0_core_clk/A`` (the root)          0.268 ns     0.237 ns
``clkbuf_1_0_0_core_clk/A``                 0.542 ns     0.495 ns
``clkbuf_0_core_clk_regs/A``                1.138 ns     1.099 ns
``clkbuf_6_40__f_core_clk_regs/A``          1.849 ns     1.784 ns
port net ``core_clk``, total capacitance    143.7 fF     122.1 fF
net ``clknet_0_core_clk``, capacitance      79.8 fF      75.6 fF
=========================================== ============ ============

Grouped by the level in their names, the buffers arrive 0.038 to
0.055 ns earlier on average (those named at level 4, 0.012 ns), and the
leaf buffers 0.053 ns. The port net has two loads: the root buffer, which
stands where it stood (``clkbuf_0_core_clk`` at (1,048.8, 759.8) um in
both), and the first delay buffer beside the pin, which moved 11 um
(``delaybuf_91_core_clk``, y 109.6 to 98.3 um). The port net's 21.6 fF less
therefore comes mostly from its detailed route. Why the router took another path for it
was not traced. The insertion stays
inside the specification's 2.5 ns (latest register 2.417 ns), and the
SRAM branch now leads the registers' mean by 0.47 ns (0.78 ns in release
1.2).

Clock power rose by 2.1 mW (5.3%) against release 1.2, less than the
flops (22.9%), since most new flops sit behind clock gates, and fell by
5.6 mW against run R5. Summed by instance name over the clock group of
sign-off's power report (``power/instances.tsv`` and ``clocks.log``):

======================================= ======= ==========
Part of the clock network (release 1.4) cells   typical
======================================= ======= ==========
tree level buffers (``clkbuf*``)         3,426  26.71 mW
skew trim buffers                          562   8.76 mW
balancing delay buffers                     98   2.69 mW
clock gates                                811   1.96 mW
tree load cells (``clkload*``)             538   1.29 mW
far-sink and split buffers (214f3bd)        26   0.27 mW
SRAM branch and host chain                  23   0.37 mW
======================================= ======= ==========

Run R5 had 739 skew trim buffers and release 1.3 551 (``runs/release13.rst``),
so the fall against run R5 is mostly the trim: this layout's registers
left the tree stage at 2.423 to 2.822 ns before the trim's target of
2.506 ns, and the trim added 562 buffers. Release 1.2's power report is not
on this machine, so its clock power is not split by kind here.

Release run R13
---------------

Run R13's first ``make signoff`` (clean clone of 214f3bd, empty build
folder, ``NUM_CORES=6 SIGNOFF_JOBS=6``) built run R12's layout byte for
byte, and its sign-off step failed only ``rebuilt`` and ``record``, since
that checkout still held release 1.3's views and record (28 checks
passed). It was stopped in its own checks. Its checkout was then moved to
acb66d9, which adds only the views, ``runs/signoff.csv`` and documents to
214f3bd, and ``make signoff`` ran again in the same build folder. The
stamps saw no changed flow input, so no flow or ECO stage ran; the
parasitics, the views, the sign-off run and the own checks ran anew, and
``make signoff`` exited 0 after 2,874 s:

.. code-block:: text

   PASS  rebuilt      3 of 3 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS pimc: 30 passed; not applicable: lock, frozen, levels, faults
   Floorplan checks passed but for the listed misses: utilization
   slow       0.100     0.294        810      43  pass
   fast       5.160     0.091        810      46  pass
   stall group: pass
   EM PASS: 926097 segments and vias judged, 143113 pin joins counted, 0 over limit, 0 errors
   RESULT PASS
   Own checks passed: check-place check-floorplan scan-shift gate-sim stall-group em-check check-views

``lock`` is not applicable in a clone outside the project's home; it
passed in run R12's record run and in the release run, which ran in the
project's home. The first ``make signoff`` of run R13 reached the end of its
sign-off step about 2 h 20 min after it started, beside run R12 at 6
threads each (times read from the machine's clock, not logged).

``signoff run signoff/pimc.toml --release -j 6`` on run R13's build, from
the project's home at 92f59e9, passed every release bar in 1,319 s
(``runs/signoff_release14.txt``):

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      3 of 3 items passed, 0 s
   PASS  gatesim      24 of 24 items passed, 1100 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS pimc: 31 passed; not applicable: frozen, levels, faults

Release 1.4 is that layout.

Clean rebuild: run R14
----------------------

``make signoff NUM_CORES=6 SIGNOFF_JOBS=6`` from a clean clone of acb66d9
with an empty build folder exited 0 after 9,194 s, beside run R13's second
``make signoff``, the release run and a CI run for parts of its time. Its
base and final ``6_final.def`` are byte for byte run R12's, the ECO made one
round, and the views equal the committed ones:

.. code-block:: text

   eco compare: PASS, none of 106 classes worse
   PASS  rebuilt      3 of 3 items passed, 0 s
   SIGNOFF PASS pimc: 30 passed; not applicable: lock, frozen, levels, faults
   stall group: pass
   EM PASS: 926097 segments and vias judged, 143113 pin joins counted, 0 over limit, 0 errors
   Own checks passed: check-place check-floorplan scan-shift gate-sim stall-group em-check check-views

``lock`` is not applicable in a clone outside the project's home.
``signoff run --release`` was not run on this build.
