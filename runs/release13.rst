Release 1.3 runs
================

Release 1.3 changes the correlator (design review R4-1). The pass queue
holds 64 passes in place of 16, its head entry sits in a register of its
own, and ``PASS_PEAK`` reports the deepest fill. The top stops elaboration
at a lane count other than 3 and 4 (R4-2). The outline, floorplan, pins and
clock tree settings are those of release 1.2. Global routing needed more
room at the coefficient channel's mouth (below). Figures are sign-off's at
the slow corner in functional mode unless a line says otherwise.

Size of the change
------------------

================================ ================ ================
Figure                           release 1.2      release 1.3
================================ ================ ================
synthesized netlist (sign-off)   135,898          137,710
logic cells (sign-off ``size``)  66,022           66,912
standard-cell area (sign-off)    1,387,963 um2    1,428,200 um2
utilization at the floorplan     56.0%            57.2%
================================ ================ ================

The queue adds 432 entry flops and the head register 9, with a 64-way
selection for the head register and a second for nothing else, since the
fetch now starts from the register. The utilization moves by 1.2 points
(2.1%), all of it from these flops and their selection, and stays the
listed miss of ``flow/pending``.

Runs that decided something
---------------------------

Run R1 began three times from a clean clone with an empty build folder,
each time with ``make signoff NUM_CORES=8 SIGNOFF_JOBS=6``, and later
stages were rerun in the same folder when a route hook changed.

* At 994d5a5 (queue of 64, head selected by a multiplexer) the tree
  stage read -0.55 ns at ``corr_hist_addr[2]`` in functional mode, on the
  path from ``u_corr.queue_head`` through the 64-way selection, the word
  address and a chain of 30 rebuffers across about 1,000 um: the queue's
  666 cells sit beside the receive side at x 184 to 922 um, and the issue
  register beside the history banks. 7f98bb5 registers the head entry. At
  the tree the same path then met timing, and the worst functional
  endpoint was a clock gate at -0.11 ns.
* At 7f98bb5 global routing ended with 62 Metal5 and 7 Metal3 overflows
  at the coefficient channel's mouth (x 1,300 to 1,500 um, y 700 to
  1,000 um), GRT-0116, with Metal4 and Metal5 at 21% and 17% of capacity
  over the die. 316 correlator cells (20,035 um2) sit in the 240 by
  410 um window west of the channel, at a density of 0.53.
* With Metal3 at 0.45 and Metal4 and Metal5 at 0 (37751cf) global routing
  converged after 8 extra iterations without overflow, and the setup
  repair reached -0.131 ns on global-route parasitics, but the incremental
  route after its 133 buffers stopped with GRT-0232, asking for 0.17 on
  Metal3.
* 1afdfec sets Metal3 to 0.2, and the run went on from global routing.

Layout of run R1
----------------

Detailed routing took 49 minutes and ended with no violation. Sign-off of
the base layout (``--only parasitics,slack,clocks,electrical``) read setup
-0.162 ns at 8 endpoints (``u_rx.est_take_bits[5]`` to
``u_rx.hold_data[344]``), hold +0.008 ns, 6 slew and 3 capacitance pins,
the host_clk root at a fanout of 16, and two register clock pins over
150 ps at the typical corner.

The ECO stage of release 1.2 brought setup to +0.049 ns and hold to
+0.042 ns and cleared every slew, capacitance and fanout miss, but it left
the two clock pins, ``hist_rdata[23]`` at 266.9 ps (264.2 before), so its
comparison found two classes worse and set the layout aside. The flop sits
350 um into the coefficient channel from the skew trim buffer that clocks
it and three other history read registers near the history banks.
``signoff run signoff/pimc.toml -D variant=eco/rejected -j 8`` on that
layout:

.. code-block:: text

   FAIL  clocks       14 of 16 items passed, 271 s
   FAIL  record       13 of 18 items passed, 0 s
   figures: ... cell_area_um2=1.4282e+06 wire_length_um=4.246e+06 power_mw=65.471
     setup_slack_ns=0.049136 hold_slack_ns=0.042263 timed_endpoints=47273 ...
   SIGNOFF FAIL pimc (not signed off): 27 passed; failed: clocks, rebuilt, record;
     not applicable: lock, frozen, levels, faults

``rebuilt`` had no views to compare (none were built for this layout), and
``record`` compares against release 1.2's ``runs/signoff.csv``: cell area
(+2.9%), power (+4.0%), timed and excepted endpoints moved past 2%, and
``bench_pass_queue_peak`` is a new figure. Everything else passed: DRC, LVS,
antennas, routing, equivalence, IR drop (VDD 0.093%, VSS 0.086%), the
gate-level runs on both netlists (24 of 24), mutants and coverage. The
``lock`` check was not applicable in that folder, since it lies outside the
project's home.

Power at typical rose from 62.94 to 65.47 mW. Summed by instance from
sign-off's power report (an estimate by name: clock buffers, trim buffers
and clock gates against the rest), the clock network and gates take
42.0 mW, other flops 16.3 mW, other logic 5.9 mW, the macros 1.2 mW and
the queue's 666 cells 0.09 mW, since the synthesized queue entries sit
behind clock gates. That sum does not use release 1.2's method for its
39.9 mW of clock power, so the two are not compared here, and the cause of
the rise is not traced further in this run. Mean core_clk insertion at
slow was not measured on this layout.

68d9d3f adds a step to the ECO: a register clock pin over 140 ps of slew
in sign-off's extraction gets a buffer halfway along its clock wire. On run
R1's base layout it buffered two pins, and the ECO's repair ended at setup
+0.075 ns and hold +0.051 ns on its own estimate, with 62 cells new or
resized and 1,234 nets to route again.

The ECO stage was rerun with that step on the same base layout. Its layout
passed ``slack`` and ``clocks`` (setup +0.037 ns, hold +0.037 ns, no clock
pin over 150 ps), but the rerouted nets left ``hist_bank1`` A_DOUT[3] at
66.07 fF against 64 fF at the slow corner, and the comparison found the
clock skew class worse (0.833 to 1.043 ns, from the two new buffers), so
this layout was set aside as well:

.. code-block:: text

   FAIL  electrical   17 of 19 items passed, 163 s
   PASS  slack        39 of 39 items passed, 165 s
   PASS  clocks       16 of 16 items passed, 268 s
   figures: period_ns=8.138 setup_slack_ns=0.037009 hold_slack_ns=0.036531
   eco compare: FAIL, 1 of 106 classes worse: clock skew

ECO with leaf copies
--------------------

deb20af replaces the halfway buffer. A clock net with a register or gate
clock pin over 140 ps (its worst corner) is split at its loads: they are
grouped by 100 um of distance, the group at the driver stays, and each
other group gets a copy of the driving buffer beside it, fed from that
buffer's input. Every register keeps its number of stages, and the long
wire moves to the copy's input. On the base layout of run R1 it made three
copies:

.. code-block:: text

   eco: clock_leaf_131669, a copy of clkbuf_leaf_117_core_clk, takes 1 of its loads from 383 um away
   eco: clock_leaf_231670, a copy of skew_trim_7230176, takes 2 of its loads from 263 um away
   eco: clock_leaf_331671, a copy of skew_trim_7230176, takes 1 of its loads from 451 um away

The same commit counts SRAM outputs within 5% of their 64 fF limit as
misses, as the ECO already did for slew. ``hist_bank1`` A_DOUT[3] stood at
63.94 fF on the base layout and now gets a buffer at its pin, beside those
of ``coef_bank0`` A_DOUT[5] and [9] and ``coef_bank1`` A_DOUT[4] and [5].
Each repair buffer is placed at the driving pin, where it had been placed
at the driver's origin, the far corner of an SRAM. The ECO changed 38 cells
and routed 431 nets again, and its comparison passed with no class worse:

==================================== ============ ============
Sign-off, slow unless named          base layout  after the ECO
==================================== ============ ============
setup WNS, func                      -0.162 ns    +0.054 ns
hold WNS, func, fast                 +0.023 ns    +0.042 ns
slew, capacitance, fanout pins over  6, 3, 1      0, 0, 0
clock pin slew, typical (worst)      264.2 ps     50.6 ps
clock skew (sign-off figure)         0.833 ns     0.701 ns
==================================== ============ ============

Sign-off of run R1
------------------

``signoff run --only parasitics`` and ``make views`` on that layout gave
the views under ``views/``, and ``signoff run signoff/pimc.toml --record
-j 6`` gave ``runs/signoff.csv``:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 191 s
   PASS  slack        39 of 39 items passed, 200 s
   PASS  clocks       16 of 16 items passed, 360 s
   PASS  gatesim      24 of 24 items passed, 884 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS pimc: 29 passed; not applicable: lock, frozen, levels, faults, record

``lock`` is not applicable in that folder, which lies outside the project's
home. Setup is +0.054 ns at slow, +1.734 ns at typical and +2.023 ns at
fast in functional mode, and hold +0.058, +0.092 and +0.042 ns. The worst
SRAM output load is 60.01 fF (``coef_bank1`` A_DOUT[6]), and the worst
clock pin slew 50.6 ps at typical. IR drop is 0.093% on VDD and 0.086% on
VSS.

Against release 1.2
-------------------

================================ ================ ================
Figure                           release 1.2      release 1.3 (R1)
================================ ================ ================
flops (scan chains)              8,435            8,939
logic cells                      66,022           66,912
standard-cell area               1,387,963 um2    1,428,283 um2
utilization at the floorplan     56.0%            57.2%
power at typical                 62.94 mW         65.45 mW
clock power at typical           39.92 mW         42.40 mW
mean core_clk insertion, slow    2.231 ns         2.166 ns
================================ ================ ================

Power rose by 2.51 mW (4.0%), and 2.48 mW of it is in the clock network
(+6.2%), which follows the flop count. The chains hold 504 more flops
(+6.0%), and release 1.2's clock power scaled by that ratio gives
42.31 mW against the 42.40 mW measured. The RTL declares 454 of the new
flops (48 queue entries of 9 bits, the head register of 9, one more bit in
each pointer, two in the count and the 7 of ``PASS_PEAK``). The other 50
come from synthesis and were not traced to their registers. Of the clock
network's power, 39.9 mW is in its 3,802 ``sg13g2_buf_16`` tree and trim
buffers (sign-off's power report, summed by instance over the clock group
that it lists). Sequential power outside the clock network is 16.4 mW,
other logic 5.5 mW and the macros 1.2 mW.

``make clock-figures`` on the layout and its sign-off parasitics reads the
mean ``core_clk`` arrival at the registers (midway between early and late,
the port budgets' reference) at 2.166 ns at the slow corner, 2.9% below
release 1.2's 2.231 ns, with the registers at 1.918 to 2.619 ns. The SRAM
clock pins arrive at 1.633 to 1.689 ns (1.43 to 1.46 ns in release 1.2), so
the SRAM branch now leads the registers' mean by 0.51 ns against 0.78 ns.
The tree stage's own report put the registers at 2.577 ns and the SRAM pins
at 1.827 ns (slow, on placement parasitics), an advance of 0.75 ns, so the
two branches moved apart by about 0.24 ns between the tree's estimate and
the extracted layout (traced below, Insertion against release 1.2). The host chain,
sized at the tree stage to the core registers' mean, holds 16 buffers (15)
and now leaves the host registers 0.13 ns after the core registers' mean
at slow (0.05 ns in release 1.2). The hold of the core-to-host paths at
fast fell from 0.262 to 0.070 ns with it, which narrows the chip's window
for ``host_clk`` coming late (``doc/integration.rst``, Clocks).

Insertion against release 1.2
-----------------------------

Release 1.2 was rebuilt from a clean clone of d17a051 through the tree
stage and global routing at four threads (23 minutes). The rebuild matches
the records of runs H4 and J: 688 gates in 172 clusters, the registers at
2.658 ns on the flow's line, 500 trim and 462 hold buffers, an ungated
delay chain of eight buffers and a global route at -0.24 ns. The same
OpenSTA queries then ran at the slow corner on both releases' ``4_cts.odb``
(placement parasitics), ``5_1_grt.odb`` (global-route parasitics) and on run
R3's final layout with sign-off's extraction, which gave the 2.166 ns
again. Release 1.2 was not routed in detail here, so its sign-off figures
are the records.

The insertion still follows the latest clock-gate branch, and in release
1.3 that branch is one stage shorter. In release 1.2 the latest gates were
eleven at the east edge (x 1,570 to 2,032 um, four of them
``u_corr.u_corr_gate`` regions), whose level-5 buffer sat at (1,260,
792) um, west of its parent, with a repeater carrying a 593 by 291 um net
back east. In release 1.3 the gates there hang on that buffer placed at
(1,635, 818) um, with no repeater and one delay buffer, and the latest
gates are ten at x 1,354 to 1,668 um, six buffers from the pin. Before
delay buffers the latest gate subtree reads 2.533 ns against 2.610 ns, with
the register tree unchanged (1.551 against 1.548 ns), so the balancer gives
the ungated tree 7 delay buffers instead of 8 and most gates 4 instead of
5. The ungated root arrives 0.087 ns earlier, and the register mean falls by
0.080 ns at the tree stage and 0.065 ns at sign-off. The 666 queue flops sit
in the south-west corner behind 67 gates of three or four delay buffers,
not on the latest branch. Whether they or the 722 gates in 181 clusters
(686 in 172) moved the level-5 buffer was not isolated.

The SRAM branch's lead changes after the tree, at global routing. The flow
taps the SRAM branch at the buffer whose arrival on placement parasitics
comes nearest the wanted one, and both taps arrive at 1.02 ns there. In
release 1.2 the tap was ``delaybuf_87`` on the gated tree's west chain,
behind ``clkbuf_0_core_clk`` and about 950 um of wire from the pin. In
release 1.3 it is ``delaybuf_100`` on the ungated chain, whose stages lie
about 100 um apart. The placement estimate times clock wires at 2.67 ohm/um
on every layer against about 0.44 ohm/um on the global route, so it
overstates the long run to ``clkbuf_0_core_clk``. On the global route
release 1.2's tap input falls from 1.019 to 0.857 ns, while release 1.3's
stays at 1.028 ns. The registers' mean falls by 0.21 ns from placement to
global route in both releases, which leaves the lead at 0.740 against
0.523 ns on global-route parasitics. The SRAM branch has the same cells in
both releases and wires within 10%.

=========================================== ============== ==============
Figure, slow corner                         release 1.2    release 1.3
=========================================== ============== ==============
clock gates on the core_clk tree, clusters  686, 172       722, 181
ungated delay chain                         8 buffers      7 buffers
latest gate branch, buffers from the pin    7 (repeater)   6
latest gate subtree, before delay buffers   2.610 ns       2.533 ns
register tree, before delay buffers         1.548 ns       1.551 ns
register mean, midway, placement            2.488 ns       2.408 ns
register mean, midway, global route         2.280 ns       2.199 ns
register mean, midway, sign-off             2.231 ns       2.166 ns
SRAM tap                                    gated chain    ungated chain
SRAM tap input, placement, global route     1.019, 0.857   1.017, 1.028
registers less SRAM pins, global route      0.740 ns       0.523 ns
registers less SRAM pins, sign-off          0.78 ns        0.51 ns
=========================================== ============== ==============

Figures on placement and global-route parasitics are the flow's estimates.
At sign-off release 1.2's SRAM pins lie 0.09 ns below its global-route
estimate, against 0.02 ns in release 1.3, which was not traced, since no
routed layout of release 1.2 exists on the machine. The four-thread
rebuild of release 1.2 matched its recorded figures, but its databases were
not compared with run J's. No change to the tap choice was tried.

Clock port buffer and the models
--------------------------------

``make own-checks`` on run R1's layout passed ``check-place``,
``scan-shift``, ``gate-sim``, ``stall-group`` and ``em-check``, and
``check-floorplan`` with its listed miss, but ``check-views`` failed. Every
``core_clk`` figure of the Liberty models at the slow corner lies 46 to
53 ps from flat timing, against 50 ps, while each lies within 6 ps of the
median of its kind:

.. code-block:: text

   slow   plain    setup                  232                 +0.053  rx_i[10]
   slow   plain    clock_to_output_max     83                 +0.053  rxc_i[12]
   slow   core_clk  inputs  setup                   79     +0.052              -0.005  scan_in[6]
   FAIL slow rx_i[10] setup: model 1.575 ns, flat 1.522 ns

The model lumps the 162 fF behind the ``core_clk`` pin, which feeds the
SRAM branch's first buffer beside the pin and the register tree's root
(``clkbuf_0_core_clk``) 760 um away, so the board's driver in the check is
slowed as by a lumped load. Release 1.2 stood at 48 to 49 ps by the same
cause. 5ebdeab added one ``sg13g2_buf_16`` at the pin in the ECO to take
both loads, as ``host_clk``'s first delay buffer does for its tree. Its
ECO reached setup +0.029 ns, but sign-off found one SRAM input short of
hold, and the comparison set the layout aside:

.. code-block:: text

   hold WNS func slow_1p08V_125C                          0.0078      -0.0152      0.005  WORSE
   Startpoint: u_corr.acc_bank_q.write_data[30]$_DFF_PN0_
   Endpoint: u_corr.acc_bank_q.u_macro
                                       -0.0152   slack (VIOLATED)

The ECO times a new clock net on its global route, and its own estimate
read hold +0.050 ns, so its hold repair never saw the path. The buffer moved
the register tree and the SRAM branch apart by a few tens of picoseconds,
which a second ECO round on extracted parasitics might repair. That was
not tried in this release, so dd95ac6 takes the buffer out
again and lists the offset in ``flow/pending`` (54 ps at most), and
``check-views`` now reports a listed miss up to that bound. With the bound
lowered to 52 ps on the same layout it failed (68 figures over the bound),
as it must.

Release run R3
--------------

``make signoff NUM_CORES=8 SIGNOFF_JOBS=6`` ran from a clean clone of
dd95ac6 with an empty build folder and ended with exit 0 after 9,234 s. Its
base layout and its ECO layout are byte for byte those of run R1 (the same
``6_final.def`` before and after the ECO), and a clean clone of fa52091
(run R2, flow only) gave the same base layout too.

.. code-block:: text

   eco compare: PASS, none of 106 classes worse
   PASS  rebuilt      3 of 3 items passed, 0 s
   PASS  gatesim      24 of 24 items passed, 903 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS pimc: 30 passed; not applicable: lock, frozen, levels, faults
   Floorplan checks passed but for the listed misses: utilization
   stall group: pass
   EM PASS: 882995 segments and vias judged, 130428 pin joins counted, 0 over limit, 0 errors
   RESULT PASS but for the listed miss
   Own checks passed: check-place check-floorplan scan-shift gate-sim stall-group em-check check-views

``lock`` is not applicable in a clone outside the project's home. Every
figure equals run R1's: setup +0.054 ns, hold +0.042 ns at fast, 65.45 mW,
the stall group at setup +0.589 and +5.370 ns and hold +0.391 and
+0.106 ns over 723 endpoints, and the models' largest core_clk offset of
53 ps, within the listed bound of 54 ps.


Flight list of 16: run R4
-------------------------

Design review R4-3 found that the flight list of 8 could let the
correlator fall behind under the count's facts (``doc/spec.rst``, Pass
queue depth), and 60eb8cf gives it 16 entries. Run R4 took that RTL through
the flow of release 1.3 from a clean clone with an empty build folder
(``make signoff NUM_CORES=8 SIGNOFF_JOBS=6``), with the outline, floorplan,
pins and clock tree settings unchanged. After each change of the flow below
it resumed at global routing in the same build folder.

================================ ================ ================
Figure                           release 1.3 (R3) run R4
================================ ================ ================
flops (scan chains)              8,939            9,408
cells in the synthesized netlist 137,680          140,542
standard-cell area, floorplan    1,147,252 um2    1,188,225 um2
utilization at the floorplan     57.2%            58.5%
================================ ================ ================

The list adds 469 flops, 464 in its 8 new entries (48 word bits and 10
pass bits each) and 5 in the wider pointers and counts.

Global routing stopped three times, each a change of the flow:

- With the Metal3 adjustment at 0.2, five tiles at the coefficient
  channel's mouth (x 1,483 to 1,490 um, y 792 to 929 um) stayed one track
  over on Metal5 (GRT-0116), among them nets of the new
  ``u_corr.flight_word`` registers. 9f9d11a sets Metal3 to 0.15, and the
  first route then ended with no overflow.
- The incremental route after hold repair then stopped with GRT-0183, a
  heap underflow of the 3D maze router on ``corr_rdata[15]``, after the
  router had dropped the tree's double-spacing rule on six clock nets
  there. bdc8718 routed every net again after such a failure, and that
  route stopped with GRT-0172 (an invalid index), so 181ad41 reverts it.
- 7c20176 takes the double-spacing rule off all 1,664 clock nets before
  global routing, as the tree builder's rule only doubles the spacing. The
  route and its repairs then ended with no overflow, setup -0.01 ns and
  hold +0.05 ns on global-route parasitics (release 1.3: -0.02 ns), and
  detailed routing ended with no violation.

The base layout is further from closure than release 1.3's was, and the
ECO did not close it. Sign-off of the base layout
(``--only parasitics,slack,clocks,electrical``):

.. code-block:: text

   eco before: setup -0.187 ns (TNS -1.8 ns, func), hold 0.021 ns, slew 20, capacitance 17
   fail capacitance/func/slow_1p08V_125C: 17 pins over; worst u_coef.coef_bank1.u_macro/A_DOUT[13] 103.6 fF (at most 64)
   fail slew/func/slow_1p08V_125C: 20 pins over; worst u_coef.coef_bank1.u_macro/A_DIN[3] 0.8879 ns (at most 0.5952)
   fail fanout/func/slow_1p08V_125C: 1 pins over; worst clkbuf_0_host_clk_regs/X 16 (at most 8)

The ECO put 35 buffers at the drivers of nets over their limits, split two
clock nets over a fanout of 8 and repaired setup, 66 cells new or resized
and 640 nets routed again. On its own estimate it ended at setup +0.072 ns
and hold +0.050 ns, but sign-off of the ECO's layout read:

.. code-block:: text

   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_coef.coef_bank1.u_macro/A_DOUT[10] 126.4 fF (at most 64)
   fail setup/func/slow_1p08V_125C: -0.096527 ns (at least 0), u_tx_in.queue_filled$_DFF_PN0_/Q to u_tx_in.front_head[9]$_DFF_P_/D; 1 of 20111 endpoints miss
   eco compare: FAIL, 7 of 106 classes worse: capacitance worst excess (func and shift, three corners), clock skew
   STEP eco failed after 6862 s

``coef_bank1`` A_DOUT[10] did get its buffer (``eco_drive_24``), but the
channel's mouth had no free site near the pin, and legalization put the
buffer 190 um away, at (1423, 627), so the pin drove the long wire to it.
The other six buffers on coef_bank1's outputs stood 148 to 179 um from
their pins, and those on coef_bank0's outputs were legalized at x 1,608 to
1,632 um, east of the mouth, where the channel's 30% limit had left room. Both layouts fail sign-off, so
the RTL of 60eb8cf has no signed-off layout, and the misses are listed in
``signoff/pending``. Views, record, power, IR, the own checks and the
insertion were not measured on run R4. The coefficient channel's mouth,
which the flight list's words now cross, is the cause to work on next (the
placement of ``u_corr.flight_word`` and the SRAM output buffers there), and
``make signoff`` from a clean checkout must follow any fix.

Mouth limit and a second ECO round: run R5
------------------------------------------

Run R4's base layout missed at the coefficient channel's mouth because the
placer had filled it. The channel limit of 30% starts 250 um east of the
mouth, and the first 250 um held the pair's own registers and 95 of the
768 ``u_corr.flight_word`` registers, 60 to 85% of the rows in 40 um bins.
06fbee4 sets a limit of 45% over the first 250 um of every channel. It also
makes the ECO print each drive buffer's distance from its driver, and adds
a second ECO round from the first round's extracted layout whenever
sign-off's figures still miss after the first (``flow/flow.mk``,
``eco-run``).

Run R5 took run R4's build folder at the floorplan, with synthesis reused
since its inputs had not changed, and the flow of 06fbee4 from there
(``make eco NUM_CORES=8 SIGNOFF_JOBS=6``). It then ran sign-off's
parasitics, ``make views``, copied the views into the checkout,
``signoff run --record`` and the own checks, as run R1 did for release 1.3.

At global placement the flight list moved out of the channel to
(1,186, 922) um, west of the mouth, and the mouth's middle rows held 10 to
30%. Global routing had no overflow, with setup -0.11 ns and hold +0.05 ns
on its estimate (run R4: -0.01 ns). Detailed routing ended with 0
violations in 30 minutes, against 60 on run R4.

================================= ================= ================= =================
Figure, sign-off at slow          R4 base           R5 base           R5 after the ECO
================================= ================= ================= =================
setup, func                       -0.187 ns         -0.120 ns         +0.011 ns
endpoints missing setup           21                14                0
hold                              +0.021 ns         +0.019 ns         +0.050 ns
capacitance pins over             17                1                 0
slew pins over                    20                3                 0
fanout pins over                  1                 1                 0
================================= ================= ================= =================

The ECO placed 8 drive buffers, all within 28 um of their drivers, split
two clock nets over a fanout of 8 and one leaf net with a pin over 140 ps,
and resized or added 98 cells. Its own estimate ended at setup +0.054 ns,
and sign-off read +0.011 ns. The comparison found none of 106 classes
worse.

Sign-off's only failures on the first round were the pending rows of
slack and electrical, under which nothing failed any more. The second
round's trigger counted them as misses, so a second round ran, found
nothing to repair and handed the layout on unchanged (the same database,
and a GDS that differs only in its header's date). ``flow/flow.mk`` now
leaves pending rows out of that test, and a run from a clean checkout,
with the rows removed, makes one round.

``signoff run --record`` on that layout, with its views in the checkout:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 139 s
   PASS  slack        39 of 39 items passed, 142 s
   PASS  drc          3 of 3 items passed, 723 s
   PASS  lvs          11 of 11 items passed, 1055 s
   SIGNOFF PASS pimc: 29 passed; not applicable: lock, frozen, levels, faults, record

Lock was not applicable in the clone's folder. The own checks passed after
the row of ``check-views:tolerance`` was taken out of ``flow/pending``,
since the models now lie within 31 ps of flat timing (50 ps allowed). The
run took 6,860 s from the floorplan to the end of the own checks.

Against releases 1.2 and 1.3:

================================ ============== ================= =================
Figure                           release 1.2    release 1.3       run R5
================================ ============== ================= =================
synthesized cells                \-             137,710           140,590
logic cells                      66,022         66,912            68,365
standard-cell area               \-             1,428,280 um2     1,496,163 um2
mean core_clk insertion, slow    2.231 ns       2.166 ns          2.225 ns
power, typical                   62.9 mW        65.4 mW           71.0 mW
clock power, typical             39.9 mW        42.4 mW           47.7 mW
setup and hold, slow             \-             +0.054/+0.058 ns  +0.011/+0.050 ns
hold, fast                       \-             +0.042 ns         +0.033 ns
================================ ============== ================= =================

The insertion is within 0.3% of release 1.2's. Clock power rose by 5.3 mW
against release 1.3. Grouped by instance name in sign-off's power report,
4.7 mW of it is in the tree's skew-trim buffers, 739 against 551, and the
tree's level buffers add 200 more (0.3 mW). The flight list's own
registers add 0.13 mW. Why the trim needs 188 more buffers for 469 more
registers is not traced in this run.

The layout is that of the RTL of 60eb8cf, whose flight list of 16 design
review R4-4 shows to be short for the count's facts.

Clean rebuild: run R6
---------------------

``make signoff NUM_CORES=8 SIGNOFF_JOBS=6`` from a clean clone of c440359,
with an empty build folder, rebuilt run R5's layout. The base layout's DEF
and the ECO's database and DEF are byte for byte those of run R5, the ECO
made one round, and the views equal the committed ones. The sign-off run
(``runs/signoff_r6.txt``) ended:

.. code-block:: text

   PASS  rebuilt      3 of 3 items passed, 0 s
   PASS  slack        39 of 39 items passed, 258 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS pimc: 30 passed; not applicable: lock, frozen, levels, faults

The own checks then passed (``Own checks passed: check-place
check-floorplan scan-shift gate-sim stall-group em-check check-views``), and
``make signoff`` exited 0 after 8,686 s, beside a CI run for its first 15
minutes. ``signoff run --release`` was not run on this build.
