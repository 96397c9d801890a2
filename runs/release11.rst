Release 1.1 closure runs
========================

Release 1.0 missed setup at the slow corner by 1.368 ns. Its path report
(``paths_release.rst``) put the misses into cones of logic depth, and the
flow's view differed from sign-off's by amounts that ``correlation.rst``
traced to the wire figures of the platform. The RTL was cut at those cones
(doc/spec.rst, Register-to-register paths, freeze at d668419), the flow
took the per-layer RC fitted to the extraction, and each stage repairs
setup to a margin (0.3 ns at placement, 0.2 ns after the tree, 0.15 ns at
global route). Every run below ran on 8 cores in a clean clone of the
commit it names. Figures are the flow's own at the slow corner in
functional mode unless a run names sign-off.

First runs of the new RTL
-------------------------

The first run (ed4b92b) sized its core from the synthesized area, which had
grown by 5%, and came out at 2,165.76 x 1,553.58 um, past the specified
outline. The floorplan now takes the frozen core of 2,111.52 x 1,508.22 um
and records the utilization, 54.5% for this netlist (7028a7c).

========================== ======================= =========================
Stage                      Release 1.0 (8c9d71c)   New RTL, fixed outline
========================== ======================= =========================
placement, before repair   -0.830 ns, 291 ends     -0.051 ns, 106 ends
placement, after repair    -0.126 ns               +0.303 ns
tree, before repair        -2.399 ns, 612 ends     -1.934 ns, 291 ends
tree, after repair         -0.484 ns               +0.210 ns
========================== ======================= =========================

Global routing of these layouts did not converge. The release's needed 8
extra iterations, and these ran four rounds of 30. With a buffer at every
SRAM output (a fix tried for the capacitance of ``hist_bank0`` A_DOUT[5]),
the router also held a pocket of about 1,400 tracks of overflow at the west
end of ``coef_bank1``, which the same layout without the buffers did not
have, so the buffers were taken out. The rest of the overflow sat in tiles
with no vertical capacity over ``coef_bank0`` and at the coefficient pins.
The placer had put correlator and lane cells deep into the coefficient
channel (110 ``u_corr`` cells east of x = 1,600 um, none in the release),
since it counts wire length straight through the macros, and their nets to
the other channels then had to leave through the channel's mouth. More
capacity did not help: the same tree with Metal2 at 0.5 and Metal3 at 0.4
stopped with GRT-0116 after 80 iterations.

A partial blockage of 30% over each channel east of its first 250 um
(b2763bc) steers global placement. It is taken off before the detailed
placer, which reads a partial blockage as a full one (13dbc5f). East of
x = 1,600 um the coefficient channel then held 236 logic cells instead of
644 and no correlator or lane cells.

With the channel limits (run D, 13dbc5f), placement read -0.154 ns on 62
endpoints before its repair and +0.302 ns after, the tree -2.006 ns on
265 endpoints before its repair and +0.202 ns after, and global routing
converged after 9 extra iterations with no overflow (Metal2 53%, Metal3
52%, Metal4 18%, Metal5 15% of capacity).

Global routing's repair (slew, capacitance and fanout first, then setup to
0.15 ns of margin and hold) found 68 slew, 18 fanout and 6 capacitance
misses and 721 endpoints inside the setup margin, and left setup at
+0.013 ns and hold at +0.05 ns in the flow's view, against -0.92 ns for
release 1.0 at the same stage. Detailed routing took 43 minutes to no
violations, then repaired 17 antenna violations with 26 diodes and routed
again.

Several global routes of the stopped runs kept running after their make
processes were stopped, so detailed routing of run D shared the machine
with up to five other sessions (load average 19 to 24 on 15 cores). A
first detailed route at 12 threads finished with no violations and no
antenna violation after one round of diodes, but a second route of the
same stage at 8 threads, started by mistake beside it, deleted that
database when it was stopped. The stage was routed again at 8 threads on a
free machine, and the figures below come from that route.

Sign-off of run D
-----------------

``signoff run signoff/pimc.toml -D variant=base -j 14`` on run D's routed
layout, before any ECO, took 17.6 minutes and ended SIGNOFF FAIL with 27
checks passing. Setup and hold are met at every corner and mode: setup
+0.233 ns at slow, +1.728 ns at typical and +2.018 ns at fast in
functional mode, hold +0.088, +0.055 and +0.005 ns. The failures are 11
slew pins at slow (worst 2.828 ns against 2.507 ns, at ``hist_rdata[1]``'s
D input), ``clkbuf_0_host_clk_regs`` driving 16 loads against 8, views not
yet built (``rebuilt``), the run record of release 1.0 (``record``) and
two pending rows that had nothing left under them (setup and capacitance,
since taken out). Clock slew was 52.0 ps and port skew 0.333 ns. The
registers' mean arrival was 2.034 ns (core_clk) and 2.165 ns (host_clk)
at slow, so host_clk's registers lie 0.13 ns after the core's. Clock power
was 40.3 of 62.9 mW at typical, against 36.1 of 58.2 mW for release 1.0.
DRC, LVS, antennas, equivalence and the gate-level runs pass, with IR drop
0.074%.

Clock tree trial: smaller trim buffers and the fanout split in the tree stage
-----------------------------------------------------------------------------

Run D's tree needed 718 trim buffers, all ``sg13g2_buf_16`` (17 fF of input
capacitance each, 12.2 pF in all), and its clock power at typical was
40.3 mW against release 1.0's 36.1 mW. Its host_clk root drove 16 loads
against the kit's 8, which only the ECO repaired, one stage behind the
tree's balance. A trial of ``flow/cts.tcl`` changed both at the tree
stage: each trim chain is built of ``sg13g2_buf_4`` (3.7 fF, a step of
0.12 ns at slow, three passes), and every clock net over 8 loads is split
over buffers of its driver's size, placed at the centroids of groups of up
to 8, before the trim and the host_clk balance. The trial ran on the same
placement as run F (flow inputs of a5283ea, placement at 6 threads, which
gave the same tree as at 8), in a build folder of its own outside the
repository. Figures are the flow's, slow corner, placement parasitics; power is
``report_power`` at typical with the default activity, which makes it an
estimate.

================================== ========================= =========================
Figure                             Tree of a5283ea           Trial
================================== ========================= =========================
trim buffers                       718 ``sg13g2_buf_16``     572 ``sg13g2_buf_4``
clock fanout splits                0 (left to the ECO)       2 buffers (host_clk root)
core_clk registers after the trim  2.380 to 2.810 ns         2.375 to 2.810 ns
host_clk chain                     15 stages, 0.014 ns late  16 stages, 0.066 ns late
setup after the tree's repair      +0.202 ns                 +0.202 ns
hold buffers                       434                       415
clock power, estimate              48.5 mW                   39.9 mW
setup after global route's repair  +0.013 ns                 -0.159 ns (``u_fir.base_q[30]``)
global route overflow              0                         0
================================== ========================= =========================

The trial saves about a sixth of the clock power in the estimate, but its
global route ended 0.17 ns worse in setup. On placement parasitics the
launch clock of the worst clock-gate enable path arrives 0.15 ns later in
the trial (2.693 against 2.545 ns), so the smaller trim buffers move some
registers' arrival. Register by register on placement parasitics, 876
of the 8,120 registers arrive more than 0.05 ns later in the trial and 470
more than 0.05 ns earlier, and the host_clk registers 0.06 to 0.24 ns
later. The last stage of an ``sg13g2_buf_4`` chain drives the leaf's
registers and their wire, which takes longer than the 0.12 ns step that
sizes the chain, so short chains overshoot the target while the step holds
for the stages between, and the host_clk chain's last stage overshot by
0.066 ns. A trim that inserts one stage, measures what it moved, and sizes
the rest of the chain from that would avoid both. The trial is not in the
flow of release 1.1.

Run F: the flow of a5283ea from a clean checkout
------------------------------------------------

``make signoff NUM_CORES=8 SIGNOFF_JOBS=6`` in a clean clone of a5283ea,
with an empty build folder. Stage times: synthesis 1.8 min, floorplan
0.5 min, placement 5.7 min, clock tree 5.3 min, global route with repair
13.9 min, detailed route with antenna repair 32.6 min, final report
3.2 min, ECO stage 36 min (sign-off of the base layout, the ECO itself
22 min, reports, sign-off of the ECO's layout). Run F repeated run D
exactly: the same tree (core_clk registers 2.140 to 2.810 ns before the
trim, 718 trim buffers, 15 host_clk chain stages), and sign-off of the
base layout gave run D's figures to the digit (setup +0.233 ns at slow,
hold +0.005 ns at fast, the same 11 slew pins and one fanout pin).

The ECO split the host_clk root into two buffers and put a buffer at the
driver of the six nets behind the 11 slew pins. Its comparison passed
(none of 106 classes worse): setup +0.233 ns at slow, hold +0.042 ns at
fast (+0.005 before), fanout met, and slew down from 11 pins to 4. The 4
were new: three pins of one net at 2.511 ns (2.449 ns before the ECO)
and ``u_coef.coef_bank1`` A_WEN at 0.5955 ns (0.589 ns before), against
limits of 2.507 and 0.595 ns. The ECO's routes moved them, and its own
estimate, which keeps the extraction of the nets it did not change, saw
no miss.

The make process was stopped by mistake while ``signoff run`` ran, which
finished on its own; the project's own checks did not run. That sign-off
ended SIGNOFF FAIL with 28 checks passing, on the 4 slew pins, the
pending fanout row with nothing left under it, the views of run D
(``rebuilt``) and the record of release 1.0 (``record``).

From 1d8f773 the ECO buffers every net within 5% of its slew limit as
well as those over it, which on run F's base layout takes 10 nets instead
of 6 (the four of the new misses among them).

Run F2: the ECO of 33028c1 on run F's base layout
-------------------------------------------------

Run F's results through the final report were copied into a build folder
of their own under a checkout of 33028c1 at the same path, so that the
content stamps of every stage before the ECO held. ORFS still rebuilt
synthesis there, because its own targets go by file dates and a checkout
renews them, so the steps of ``make signoff`` after the flow were run one
by one: ``make -f flow/flow.mk eco-run``, sign-off's parasitics,
``make views``, ``make signoff-run`` and ``make own-checks``.

With the slew margin the ECO buffered 10 nets, split the host_clk root,
and sized for setup and hold as before (44 new or resized cells, 528 nets
routed again). The stage took 29 minutes and its comparison passed, with
none of 106 classes worse. On sign-off's extraction of the result, setup
is +0.233 ns at slow, hold +0.043 ns at fast, and no pin is over its slew,
capacitance or fanout limit at any corner (worst slew 0.555 ns against
0.595 ns at ``u_hist.hist_bank1`` A_DIN[8], worst capacitance 288 against
300 fF).

``make signoff-run`` in that checkout ended SIGNOFF FAIL on ``rebuilt``
and ``record`` alone, since its views and record were still those of run D
and release 1.0, with 29 checks passing. With the views that ``make
views`` had just written, ``signoff run signoff/pimc.toml --record`` on the
same build ended **SIGNOFF PASS** with 30 checks passing, and its figures
are in ``runs/signoff.csv`` (18a4dbd).

Run G: release 1.1 from a clean checkout
----------------------------------------

``make signoff NUM_CORES=8 SIGNOFF_JOBS=6`` in a clean clone of 18a4dbd
(the ECO of 33028c1 with the views and record of run F2), with an empty
build folder, took 6,677 s (111 minutes) and exited 0. It repeated runs F
and F2 exactly: the same global route, the same ECO comparison and the
same final DEF, and every figure of its sign-off equal to the recorded
one (the RTL simulation's run time aside). Its ``signoff run`` ended
**SIGNOFF PASS** with 31 checks passing, ``rebuilt`` and ``record``
among them, and its own checks passed (check-place, check-floorplan,
scan-shift, gate-sim, stall-group, em-check, check-views).
``signoff run signoff/pimc.toml --release`` on the same build ended
**SIGNOFF PASS** with 31 checks passing (``signoff_release11.txt``).
